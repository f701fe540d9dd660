// ------------------------------------------------------------------
// rtu_byte_shifter.sv
// Left shift by whole bytes, radix-4 one-hot stages
// ------------------------------------------------------------------

module rtu_byte_shifter #(
  parameter int IN_BYTES  = 35,
  parameter int OUT_BYTES = 48,
  parameter int GROUPS    = 3,
  parameter int COPIES    = 1
) (
  input  logic [IN_BYTES*8-1:0]       data_in,
  // group g shifts by 0, 1, 2 or 3 times 4^g bytes, one-hot; a group
  // with no bit set clears the output. Copy c of the selects drives
  // bytes c*SPAN to c*SPAN+SPAN-1 of every stage.
  input  logic [COPIES*GROUPS*4-1:0]  shift_select,
  output logic [OUT_BYTES*8-1:0]      data_out
);

  localparam int SPAN = (OUT_BYTES + COPIES - 1) / COPIES;

  logic [OUT_BYTES*8-1:0] stage [GROUPS+1];

  // bytes shifted past the output are dropped
  assign stage[0] = (OUT_BYTES*8)'(data_in);

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage
    logic [OUT_BYTES*8-1:0] term [4];
    logic [OUT_BYTES*8-1:0] shifted;

    for (genvar v = 0; v < 4; v++) begin : g_value
      assign term[v] = stage[g] << (8 * v * (4 ** g));
    end

    for (genvar b = 0; b < OUT_BYTES; b++) begin : g_byte
      localparam int BASE = (b / SPAN) * GROUPS * 4 + 4 * g;

      assign shifted[8*b +: 8] = ({8{shift_select[BASE]}}     & term[0][8*b +: 8])
                               | ({8{shift_select[BASE + 1]}} & term[1][8*b +: 8])
                               | ({8{shift_select[BASE + 2]}} & term[2][8*b +: 8])
                               | ({8{shift_select[BASE + 3]}} & term[3][8*b +: 8]);
    end

    assign stage[g+1] = shifted;
  end

  assign data_out = stage[GROUPS];

endmodule
