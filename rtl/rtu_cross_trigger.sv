// ------------------------------------------------------------------
// rtu_cross_trigger.sv
// Cross-trigger matrix from breakpoints to core halts
// ------------------------------------------------------------------

module rtu_cross_trigger
  import rtu_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  // breakpoint hits, comparator k of slice s at COMPARATORS*s+k
  input  logic [SLICES*COMPARATORS-1:0]             hits,

  // sources of each core, from the top registers
  input  logic [SLICES-1:0][SLICES*COMPARATORS-1:0] sources,
  input  logic [SLICES-1:0]                         resume,

  // halt state, one bit per core
  output logic [SLICES-1:0]                         halt_state
);

  // a hit wins over a resume in the same cycle
  always_ff @(posedge clk) begin
    for (int c = 0; c < SLICES; c++) begin
      if (!rst_n) begin
        halt_state[c] <= 1'b0;
      end else begin
        halt_state[c] <= (halt_state[c] & ~resume[c]) | (|(sources[c] & hits));
      end
    end
  end

endmodule
