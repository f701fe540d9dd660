// ------------------------------------------------------------------
// rtu_delta.sv
// Delta lengths of one field against every possible base
// ------------------------------------------------------------------

module rtu_delta
  import rtu_pkg::*;
(
  // field of the lanes in S1, the middle lanes that carry it, and the
  // first lane that carries it, one-hot
  input  logic [LANES*48-1:0]  value,
  input  logic [LANES-2:1]     present,
  input  logic [LANES-1:0]     first,

  // the same field of the lanes in S2, whose allocation is decided now
  input  logic [LANES*48-1:0]  previous_value,
  input  logic [LANES-1:0]     previous_present,

  // base left by the batches before those in S2
  input  logic [47:0]          base,

  // each lane against the nearest lower lane that carries the field
  output logic [LANES*3-1:0]   lower_length,

  // the first lane against the base of each scenario (scenario j: the
  // lanes of S2 below lane j were taken)
  output logic [(LANES+1)*3-1:0] first_length
);

  logic [47:0] lane_value [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_value
    assign lane_value[l] = value[48*l +: 48];
  end

  // nearest lower lane; lane 0 has none and is first when present
  logic [47:0] lower_value [1:LANES-1];

  assign lower_value[1] = lane_value[0];
  assign lower_value[2] = present[1] ? lane_value[1] : lane_value[0];
  assign lower_value[3] = present[2] ? lane_value[2] : lower_value[2];
  assign lower_length[2:0] = '0;

  for (genvar l = 1; l < LANES; l++) begin : g_lower
    rtu_delta_length u_length (
      .difference (lane_value[l] ^ lower_value[l]),
      .length     (lower_length[3*l +: 3])
    );
  end

  // first lane
  logic [47:0] first_value;

  always_comb begin
    first_value = '0;
    for (int l = 0; l < LANES; l++)
      first_value = first_value | ({48{first[l]}} & lane_value[l]);
  end

  // against each lane in S2 and against the base register
  logic [2:0] candidate [LANES+1];

  for (genvar l = 0; l < LANES; l++) begin : g_previous
    rtu_delta_length u_length (
      .difference (first_value ^ previous_value[48*l +: 48]),
      .length     (candidate[l])
    );
  end

  rtu_delta_length u_base_length (
    .difference (first_value ^ base),
    .length     (candidate[LANES])
  );

  // Scenario j takes the highest lane below j of S2 that carries the
  // field, else the base register. The choice is one-hot and known
  // early, so the lengths pass through one AND-OR level.
  logic [2:0] scenario_length [LANES+1];

  for (genvar j = 0; j <= LANES; j++) begin : g_scenario
    logic [LANES:0] source;

    for (genvar i = 0; i < LANES; i++) begin : g_source
      if (i == j - 1) begin : g_next
        assign source[i] = previous_present[i];
      end else if (i < j - 1) begin : g_below
        assign source[i] = previous_present[i] & ~|previous_present[j-1:i+1];
      end else begin : g_above
        assign source[i] = 1'b0;
      end
    end

    if (j == 0) begin : g_none
      assign source[LANES] = 1'b1;
    end else begin : g_base
      assign source[LANES] = ~|previous_present[j-1:0];
    end

    always_comb begin
      scenario_length[j] = '0;
      for (int i = 0; i <= LANES; i++)
        scenario_length[j] = scenario_length[j] | ({3{source[i]}} & candidate[i]);
    end
  end

  for (genvar j = 0; j <= LANES; j++) begin : g_pack
    assign first_length[3*j +: 3] = scenario_length[j];
  end

endmodule
