// ------------------------------------------------------------------
// rtu_gated_word.sv
// Register word on a gated clock
// ------------------------------------------------------------------

module rtu_gated_word #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate opens in reset too, so that the word takes its reset value.
  rtu_clock_gate u_gate (
    .clk       (clk),
    .enable    (write | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      value <= '0;
    else
      value <= write_data;
  end

endmodule
