// ------------------------------------------------------------------
// rtu_delta_length.sv
// Significant byte count of a 48-bit delta
// ------------------------------------------------------------------

module rtu_delta_length (
  input  logic [47:0] difference,
  output logic [2:0]  length
);

  logic [5:0] nonzero;

  for (genvar b = 0; b < 6; b++) begin : g_byte
    assign nonzero[b] = |difference[8*b +: 8];
  end

  always_comb begin
    if (nonzero[5])
      length = 3'd6;
    else if (nonzero[4])
      length = 3'd5;
    else if (nonzero[3])
      length = 3'd4;
    else if (nonzero[2])
      length = 3'd3;
    else if (nonzero[1])
      length = 3'd2;
    else if (nonzero[0])
      length = 3'd1;
    else
      length = 3'd0;
  end

endmodule
