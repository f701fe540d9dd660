// ------------------------------------------------------------------
// rtu_slice_regs.sv
// Slice register bus and registers
// ------------------------------------------------------------------

module rtu_slice_regs
  import rtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // register bus
  input  logic                      reg_valid,
  input  logic                      reg_write,
  input  logic [7:0]                reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_rvalid,
  output logic [31:0]               reg_rdata,

  // control
  output logic                      trace_enable,
  output logic                      trace_mode,
  output logic                      flush_write,

  // comparators
  output logic [COMPARATORS*64-1:0] cmp_value,
  output logic [COMPARATORS*64-1:0] cmp_mask,
  output logic [COMPARATORS*3-1:0]  cmp_field,
  output logic [COMPARATORS*4-1:0]  cmp_lanes,
  output logic [COMPARATORS-1:0]    cmp_stop,
  output logic [COMPARATORS-1:0]    cmp_trigger,

  // status sources
  input  logic [8:0]                next_line,
  input  logic                      writer_active,
  input  logic                      stopped,
  input  logic [8:0]                stop_line,
  input  logic [5:0]                blocks_ready,
  input  logic [2:0]                dropped,
  input  logic [31:0]               lost_lines
);

  localparam logic [7:0] ADDR_CTRL    = 8'h00;
  localparam logic [7:0] ADDR_STATUS  = 8'h01;
  localparam logic [7:0] ADDR_STOP    = 8'h02;
  localparam logic [7:0] ADDR_DROPPED = 8'h03;
  localparam logic [7:0] ADDR_LOST    = 8'h04;
  localparam logic [7:0] ADDR_CMP     = 8'h10;

  // ----------------------------------------------------------------
  // request register
  // ----------------------------------------------------------------

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_data;
  logic        write;
  logic        read;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= reg_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= reg_write;
    request_addr  <= reg_addr;
    request_data  <= reg_wdata;
  end

  assign write = request_valid & request_write;
  assign read  = request_valid & ~request_write;

  // ----------------------------------------------------------------
  // CTRL
  // ----------------------------------------------------------------

  logic ctrl_write;

  assign ctrl_write = write && request_addr == ADDR_CTRL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trace_enable <= 1'b0;
      trace_mode   <= 1'b0;
      flush_write  <= 1'b0;
    end else begin
      if (ctrl_write) begin
        trace_enable <= request_data[0];
        trace_mode   <= request_data[1];
      end
      flush_write  <= ctrl_write & request_data[2];
    end
  end

  // ----------------------------------------------------------------
  // DROPPED
  // ----------------------------------------------------------------

  logic [31:0] dropped_records;
  logic [32:0] dropped_sum;

  assign dropped_sum = 33'(dropped_records) + 33'(dropped);

  always_ff @(posedge clk) begin
    if (!rst_n)
      dropped_records <= '0;
    else
      dropped_records <= dropped_sum[32] ? '1 : dropped_sum[31:0];
  end

  // ----------------------------------------------------------------
  // comparators
  // ----------------------------------------------------------------

  // words of comparator k: value low, value high, mask low, mask high,
  // and the control word without its reserved bit 3
  localparam int CMP_WORDS = 5;

  logic [31:0] cmp_word [COMPARATORS][CMP_WORDS];

  for (genvar k = 0; k < COMPARATORS; k++) begin : g_cmp
    for (genvar w = 0; w < 4; w++) begin : g_word
      logic [31:0] value;

      rtu_gated_word #(.WIDTH(32)) u_word (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .write      (write && request_addr == ADDR_CMP + 8'(8 * k + w)),
        .write_data (request_data),
        .value      (value)
      );

      assign cmp_word[k][w] = value;
    end

    logic [8:0] control;

    rtu_gated_word #(.WIDTH(9)) u_control (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (write && request_addr == ADDR_CMP + 8'(8 * k + 4)),
      .write_data ({request_data[9:4], request_data[2:0]}),
      .value      (control)
    );

    assign cmp_word[k][4] = {22'd0, control[8:3], 1'b0, control[2:0]};

    assign cmp_value[64*k +: 64] = {cmp_word[k][1], cmp_word[k][0]};
    assign cmp_mask[64*k +: 64]  = {cmp_word[k][3], cmp_word[k][2]};
    assign cmp_field[3*k +: 3]   = control[2:0];
    assign cmp_lanes[4*k +: 4]   = control[6:3];
    assign cmp_stop[k]           = control[7];
    assign cmp_trigger[k]        = control[8];
  end

  // ----------------------------------------------------------------
  // read
  // ----------------------------------------------------------------

  // Unmapped addresses and CAPTURE read 0. STOP reads 0 until the
  // ring stops, since its line register follows every write before.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    read_value |= {32{request_addr == ADDR_CTRL}}    & {30'd0, trace_mode, trace_enable};
    read_value |= {32{request_addr == ADDR_STATUS}}  & {10'd0, blocks_ready, 5'd0, stopped, writer_active, next_line};
    read_value |= {32{request_addr == ADDR_STOP && stopped}} & {1'b1, 22'd0, stop_line};
    read_value |= {32{request_addr == ADDR_DROPPED}} & dropped_records;
    read_value |= {32{request_addr == ADDR_LOST}}    & lost_lines;
    for (int k = 0; k < COMPARATORS; k++)
      for (int w = 0; w < CMP_WORDS; w++)
        read_value |= {32{request_addr == ADDR_CMP + 8'(8 * k + w)}} & cmp_word[k][w];
  end

  // The top takes reg_rdata only with reg_rvalid.
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rvalid <= 1'b0;
    else
      reg_rvalid <= read;
  end

  always_ff @(posedge clk) begin
    reg_rdata <= read_value;
  end

endmodule
