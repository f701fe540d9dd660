// ------------------------------------------------------------------
// rtu_top_regs.sv
// Top registers: identity, timestamp, halts and trigger sources
// ------------------------------------------------------------------

module rtu_top_regs
  import rtu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // access from the decoder, answered 2 cycles later as in a slice
  input  logic                                      access_valid,
  input  logic                                      access_write,
  input  logic [7:0]                                access_address,
  input  logic [31:0]                               access_write_data,
  output logic                                      access_read_valid,
  output logic [31:0]                               access_read_data,

  // timestamp
  input  logic [47:0]                               timestamp,
  output logic [4:0]                                sync_shift,

  // cross-trigger matrix
  input  logic [SLICES-1:0]                         halt_state,
  output logic [SLICES-1:0]                         resume,
  output logic [SLICES-1:0][SLICES*COMPARATORS-1:0] sources
);

  localparam logic [7:0] ADDRESS_ID      = 8'h00;
  localparam logic [7:0] ADDRESS_TS_LO   = 8'h01;
  localparam logic [7:0] ADDRESS_TS_HI   = 8'h02;
  localparam logic [7:0] ADDRESS_TS_SYNC = 8'h03;
  localparam logic [7:0] ADDRESS_HALT    = 8'h04;
  localparam logic [7:0] ADDRESS_XTRIG   = 8'h10;

  localparam logic [31:0] IDENTITY = {16'h5754, 8'd1, 8'(COMPARATORS)};

  // slices 0 to 3 in the low word, 4 to 7 in the high word
  localparam int HALF = SLICES / 2;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        read;
  logic        write;
  logic        xtrig_hit;
  logic [2:0]  xtrig_core;
  logic        xtrig_high;
  logic [15:0] timestamp_high;
  logic [31:0] xtrig_word;
  logic [31:0] read_value;

  // ================================================================
  // Request register
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write   <= access_write;
    request_address <= access_address;
    request_data    <= access_write_data;
  end

  assign read       = request_valid && !request_write;
  assign write      = request_valid && request_write;
  assign xtrig_hit  = request_address[7:4] == ADDRESS_XTRIG[7:4];
  assign xtrig_core = request_address[3:1];
  assign xtrig_high = request_address[0];

  // ================================================================
  // Writes
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_shift <= 5'd0;
    end else if (write && request_address == ADDRESS_TS_SYNC) begin
      sync_shift <= request_data[4:0];
    end
  end

  // Only bits of existing comparators are kept, the others read as 0.
  always_ff @(posedge clk) begin
    for (int c = 0; c < SLICES; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int k = 0; k < COMPARATORS; k++) begin
          if (!rst_n) begin
            sources[c][COMPARATORS*s+k] <= 1'b0;
          end else if (write && xtrig_hit && xtrig_core == 3'(c) && xtrig_high == (s >= HALF)) begin
            sources[c][COMPARATORS*s+k] <= request_data[8*(s%HALF)+k];
          end
        end
      end
    end
  end

  assign resume = write && request_address == ADDRESS_HALT ? request_data[SLICES-1:0] : '0;

  // high timestamp half, latched by a TS_LO read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp_high <= 16'd0;
    end else if (read && request_address == ADDRESS_TS_LO) begin
      timestamp_high <= timestamp[47:32];
    end
  end

  // ================================================================
  // Reads
  // ================================================================

  always_comb begin
    xtrig_word = 32'd0;
    for (int s = 0; s < HALF; s++) begin
      for (int k = 0; k < COMPARATORS; k++) begin
        xtrig_word[8*s+k] = sources[xtrig_core][COMPARATORS*(s+HALF*32'(xtrig_high))+k];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (xtrig_hit) begin
      read_value = xtrig_word;
    end else begin
      case (request_address)
        ADDRESS_ID:      read_value = IDENTITY;
        ADDRESS_TS_LO:   read_value = timestamp[31:0];
        ADDRESS_TS_HI:   read_value = {16'd0, timestamp_high};
        ADDRESS_TS_SYNC: read_value = {27'd0, sync_shift};
        ADDRESS_HALT:    read_value = {{(32-SLICES){1'b0}}, halt_state};
        default:         read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read_valid <= 1'b0;
    end else begin
      access_read_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      access_read_data <= read_value;
    end
  end

endmodule
