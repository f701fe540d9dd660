// ------------------------------------------------------------------
// rtu_config_decoder.sv
// Configuration packet decoder and register bus master
// ------------------------------------------------------------------

module rtu_config_decoder
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // configuration packets
  input  logic                        cfg_in_valid,
  input  logic [31:0]                 cfg_in_data,
  output logic                        cfg_in_ready,
  output logic                        cfg_out_valid,
  output logic [31:0]                 cfg_out_data,
  input  logic                        cfg_out_ready,

  // top registers
  output logic                        top_valid,
  output logic                        top_write,
  output logic [7:0]                  top_address,
  output logic [31:0]                 top_write_data,
  input  logic                        top_read_valid,
  input  logic [31:0]                 top_read_data,

  // register bus, toward the column stops
  output logic [SLICES-1:0]           bus_valid,
  output logic                        bus_write,
  output logic [7:0]                  bus_address,
  output logic [31:0]                 bus_write_data,
  input  logic [SLICES/2-1:0][31:0]   bus_response
);

  // Four responses are enough, as configuration traffic is slow.
  localparam int RESPONSES   = 4;
  localparam int SLOT_BITS   = $clog2(RESPONSES);
  localparam int TARGET_TOP  = 8;

  // Slice reads pass the bus register, the stop, the slice, the stop
  // and the collect register. Reads of the top and of no target are
  // answered by the top registers with the slice latency.
  localparam int READ_STAGES = 2 + REG_LATENCY + 2;
  localparam int NEAR_STAGES = REG_LATENCY;

  logic                   accept;
  logic                   read_accept;
  logic                   expect_data;
  logic                   expect_data_next;
  logic                   ready;
  logic [SLOT_BITS:0]     reserved;
  logic [SLOT_BITS:0]     reserved_next;
  logic                   pop;

  logic                   issue_valid;
  logic                   issue_write;
  logic [3:0]             issue_target;
  logic [7:0]             issue_address;
  logic [31:0]            issue_data;
  logic                   issue_slice;
  logic                   issue_read;

  logic [SLOT_BITS-1:0]   allocate;
  logic [SLOT_BITS-1:0]   head;
  logic [RESPONSES-1:0]   filled;
  logic [31:0]            slot_data [RESPONSES];


  logic [READ_STAGES-2:0] tag_valid;
  logic [NEAR_STAGES-2:0] tag_near;
  logic [SLOT_BITS-1:0]   tag_slot [READ_STAGES-1];
  logic [RESPONSES-1:0]   far_fill;
  logic [RESPONSES-1:0]   near_fill;
  logic [31:0]            near_data;
  logic [31:0]            returned;
  logic [31:0]            collected;

  // ================================================================
  // Packet input
  // ================================================================

  assign accept      = cfg_in_valid && cfg_in_ready;
  assign read_accept = accept && !expect_data && !cfg_in_data[31];
  assign pop         = cfg_out_valid && cfg_out_ready;

  always_comb begin
    expect_data_next = expect_data;
    if (accept) begin
      expect_data_next = !expect_data && cfg_in_data[31];
    end
  end

  assign reserved_next = reserved + (SLOT_BITS + 1)'(read_accept) - (SLOT_BITS + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      reserved    <= '0;
      ready       <= 1'b0;
    end else begin
      expect_data <= expect_data_next;
      reserved    <= reserved_next;
      ready       <= expect_data_next || reserved_next < (SLOT_BITS + 1)'(RESPONSES);
    end
  end

  // low from the first cycle of a trace reset
  assign cfg_in_ready = ready & rst_n;

  // ================================================================
  // Issue
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= accept && (expect_data || !cfg_in_data[31]);
    end
  end

  // a write's command fields wait here for its data word
  always_ff @(posedge clk) begin
    if (accept && !expect_data) begin
      issue_write   <= cfg_in_data[31];
      issue_target  <= cfg_in_data[27:24];
      issue_address <= cfg_in_data[7:0];
    end
    if (accept && expect_data) begin
      issue_data <= cfg_in_data;
    end
  end

  assign issue_slice = issue_target < 4'(SLICES);
  assign issue_read  = issue_valid && !issue_write;

  // top registers
  assign top_valid      = issue_valid && issue_target == 4'(TARGET_TOP);
  assign top_write      = issue_write;
  assign top_address    = issue_address;
  assign top_write_data = issue_data;

  // register bus
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        bus_valid[s] <= 1'b0;
      end else begin
        bus_valid[s] <= issue_valid && issue_target == 4'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_write      <= issue_write;
    bus_address    <= issue_address;
    bus_write_data <= issue_data;
  end

  // ================================================================
  // Responses in request order
  // ================================================================

  // Each read takes the next slot when it issues and fills it when its
  // data return. Only one read issues a cycle, so a near and a far fill
  // in one cycle are for different slots.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_near  <= '0;
    end else begin
      tag_valid[0] <= issue_read && issue_slice;
      tag_near[0]  <= issue_read && !issue_slice;
      for (int i = 1; i < READ_STAGES - 1; i++) begin
        tag_valid[i] <= tag_valid[i - 1];
      end
      for (int i = 1; i < NEAR_STAGES - 1; i++) begin
        tag_near[i] <= tag_near[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_slot[0] <= allocate;
    for (int i = 1; i < READ_STAGES - 1; i++) begin
      tag_slot[i] <= tag_slot[i - 1];
    end
  end

  // The last stage holds one flag a slot, so that the write enables of
  // each slot come straight from a register.
  always_ff @(posedge clk) begin
    for (int i = 0; i < RESPONSES; i++) begin
      if (!rst_n) begin
        near_fill[i] <= 1'b0;
        far_fill[i]  <= 1'b0;
      end else begin
        near_fill[i] <= tag_near[NEAR_STAGES-2] && tag_slot[NEAR_STAGES-2] == SLOT_BITS'(i);
        far_fill[i]  <= tag_valid[READ_STAGES-2] && tag_slot[READ_STAGES-2] == SLOT_BITS'(i);
      end
    end
  end

  // stops send zero unless a slice answers
  always_comb begin
    returned = 32'd0;
    for (int c = 0; c < SLICES / 2; c++) begin
      returned = returned | bus_response[c];
    end
  end

  always_ff @(posedge clk) begin
    collected <= returned;
  end

  // a read of no target gets no answer from the top registers
  assign near_data = top_read_valid ? top_read_data : 32'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate <= '0;
      head     <= '0;
    end else begin
      if (issue_read) begin
        allocate <= allocate + 1'b1;
      end
      if (pop) begin
        head <= head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESPONSES; i++) begin
      if (!rst_n) begin
        filled[i] <= 1'b0;
      end else if (near_fill[i] || far_fill[i]) begin
        filled[i] <= 1'b1;
      end else if (pop && head == SLOT_BITS'(i)) begin
        filled[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RESPONSES; i++) begin
      if (near_fill[i]) begin
        slot_data[i] <= near_data;
      end else if (far_fill[i]) begin
        slot_data[i] <= collected;
      end
    end
  end

  // The head slot drives the port, so that cfg_out_ready reaches only
  // the pointer and the slot flags.
  assign cfg_out_data = slot_data[head];

  // low from the first cycle of a trace reset
  assign cfg_out_valid = filled[head] & rst_n;

endmodule
