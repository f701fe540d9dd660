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
  input  logic [5:0]                   chunk_offset,
  input  logic                         line_emit,
  input  logic                         ring_start,

  output logic [LINE_BYTES*8-1:0]      line_data
);

  localparam int RESIDUE_BYTES = WINDOW_BYTES - LINE_BYTES;

  logic [RESIDUE_BYTES*8-1:0] residue;
  logic [RESIDUE_BYTES*8-1:0] residue_next;
  logic [RESIDUE_BYTES*8-1:0] residue_kept;
  logic [WINDOW_BYTES*8-1:0]  window;

  // byte shift of the chunk, one stage per offset bit
  logic [WINDOW_BYTES*8-1:0]  shift_stage [7];

  assign shift_stage[0] = {{(WINDOW_BYTES-CHUNK_BYTES)*8{1'b0}}, chunk_data};

  for (genvar s = 0; s < 6; s++) begin : g_shift
    assign shift_stage[s+1] = chunk_offset[s] ? shift_stage[s] << (8 << s) : shift_stage[s];
  end

  // window
  assign residue_kept = ring_start ? '0 : residue;
  assign window       = {{LINE_BYTES*8{1'b0}}, residue_kept} | shift_stage[6];
  assign line_data    = window[LINE_BYTES*8-1:0];
  assign residue_next = line_emit ? window[WINDOW_BYTES*8-1:LINE_BYTES*8] : window[RESIDUE_BYTES*8-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      residue <= '0;
    else
      residue <= residue_next;
  end

  // The OR above relies on zero bytes past the chunk and past the residue.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (7'(chunk_offset) + 7'(chunk_len) <= 7'(WINDOW_BYTES))
        else $error("rtu_merge: chunk passes the end of the window");
      assert ((chunk_data >> {chunk_len, 3'b000}) == '0)
        else $error("rtu_merge: chunk bytes past its length are not zero");
    end
  end

endmodule
