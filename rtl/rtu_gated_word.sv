// ------------------------------------------------------------------
// rtu_gated_word.sv
// Register word on a gated clock
// ------------------------------------------------------------------

module rtu_gated_word #(
  parameter int WIDTH       = 32,
  parameter int RESET_WIDTH = WIDTH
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

  // upper RESET_WIDTH bits take the reset, the rest are data
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      value[WIDTH-1 -: RESET_WIDTH] <= '0;
    else
      value[WIDTH-1 -: RESET_WIDTH] <= write_data[WIDTH-1 -: RESET_WIDTH];
  end

  if (RESET_WIDTH < WIDTH) begin : g_data
    always_ff @(posedge gated_clk) begin
      value[WIDTH-RESET_WIDTH-1:0] <= write_data[WIDTH-RESET_WIDTH-1:0];
    end
  end

endmodule
