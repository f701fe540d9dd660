// ------------------------------------------------------------------
// rtu_merge.sv
// S4 merge of chunks into 32-byte lines
// ------------------------------------------------------------------

module rtu_merge
  import rtu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [CHUNK_BYTES*8-1:0]     chunk_data,
  input  logic [5:0]                   chunk_len,
  input  logic [6:0]                   chunk_offset,
  input  logic                         line_emit,

  output logic [LINE_BYTES*8-1:0]      line_data
);

  localparam int RESIDUE_BYTES = WINDOW_BYTES - LINE_BYTES;

  logic [RESIDUE_BYTES*8-1:0] residue;
  logic [RESIDUE_BYTES*8-1:0] residue_next;
  logic [WINDOW_BYTES*8-1:0]  window;

  // byte shift of the chunk, one stage per offset bit up to 16
  logic [WINDOW_BYTES*8-1:0]  shift_stage [6];
  logic [WINDOW_BYTES*8-1:0]  placed;
  logic                       place_low;

  assign shift_stage[0] = {{(WINDOW_BYTES-CHUNK_BYTES)*8{1'b0}}, chunk_data};

  for (genvar s = 0; s < 5; s++) begin : g_shift
    assign shift_stage[s+1] = chunk_offset[s] ? shift_stage[s] << (8 << s) : shift_stage[s];
  end

  // An offset of 64 has its low bits at zero, so 32 and 64 share the
  // last stage as one three-way select.
  assign place_low = ~chunk_offset[5] & ~chunk_offset[6];
  assign placed    = ({WINDOW_BYTES*8{place_low}}       & shift_stage[5])
                   | ({WINDOW_BYTES*8{chunk_offset[5]}} & (shift_stage[5] << (LINE_BYTES*8)))
                   | ({WINDOW_BYTES*8{chunk_offset[6]}} & (shift_stage[5] << (2*LINE_BYTES*8)));

  // window
  assign window       = {{LINE_BYTES*8{1'b0}}, residue} | placed;
  assign line_data    = window[LINE_BYTES*8-1:0];
  assign residue_next = line_emit ? window[WINDOW_BYTES*8-1:LINE_BYTES*8] : window[RESIDUE_BYTES*8-1:0];

  // The residue is reset, because the window takes it whole and no
  // valid bit qualifies it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      residue <= '0;
    else
      residue <= residue_next;
  end

  // Checks start once rst_n has been low for four cycles in a row,
  // since a random power-up state can pulse it low for fewer. These
  // two-state variables start at 0 in simulation and are not built.
  bit [3:0] reset_history;
  bit       checking;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], ~rst_n};
    checking      <= checking | (reset_history == 4'hF);
  end

  // The OR above relies on zero bytes past the chunk and past the
  // residue, and flush padding is zero.
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (8'(chunk_offset) + 8'(chunk_len) <= 8'(WINDOW_BYTES))
        else $error("rtu_merge: chunk passes the end of the window");
      assert (chunk_offset <= 7'd64)
        else $error("rtu_merge: offset %0d above 64", chunk_offset);
      assert ((chunk_data >> {chunk_len, 3'b000}) == '0)
        else $error("rtu_merge: chunk bytes past its length are not zero");
    end
  end

endmodule
