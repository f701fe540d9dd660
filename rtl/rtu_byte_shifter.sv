// ------------------------------------------------------------------
// rtu_byte_shifter.sv
// Left shift by whole bytes, radix-4 one-hot stages
// ------------------------------------------------------------------

module rtu_byte_shifter #(
  parameter int IN_BYTES  = 35,
  parameter int OUT_BYTES = 48,
  parameter int GROUPS    = 3
) (
  input  logic [IN_BYTES*8-1:0]  data_in,
  // group g shifts by 0, 1, 2 or 3 times 4^g bytes, one-hot; a group
  // with no bit set clears the output
  input  logic [GROUPS*4-1:0]    shift_select,
  output logic [OUT_BYTES*8-1:0] data_out
);

  logic [OUT_BYTES*8-1:0] stage [GROUPS+1];

  // bytes shifted past the output are dropped
  assign stage[0] = (OUT_BYTES*8)'(data_in);

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage
    logic [OUT_BYTES*8-1:0] term [4];

    for (genvar v = 0; v < 4; v++) begin : g_value
      assign term[v] = {OUT_BYTES*8{shift_select[4*g + v]}} & (stage[g] << (8 * v * (4 ** g)));
    end

    assign stage[g+1] = term[0] | term[1] | term[2] | term[3];
  end

  assign data_out = stage[GROUPS];

endmodule
