// ------------------------------------------------------------------
// rtu_lane_sums.sv
// Lane length prefix sums for each base scenario
// ------------------------------------------------------------------

module rtu_lane_sums
  import rtu_pkg::*;
(
  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANES-1:0]           lane_event,
  input  logic [LANES-1:0]           lane_register,
  input  logic [LANES-1:0]           lane_store,

  input  logic [LANES*3-1:0]         pc_lower_length,
  input  logic [LANES-1:0]           pc_first,
  input  logic [(LANES+1)*3-1:0]     pc_first_length,
  input  logic [LANES*3-1:0]         address_lower_length,
  input  logic [LANES-1:0]           address_first,
  input  logic [(LANES+1)*3-1:0]     address_first_length,

  // bytes of lanes 0 to k-1 at [(j*LANES + k-1)*6 +: 6], saturating at 63
  output logic [(LANES+1)*LANES*6-1:0] prefix_sums
);

  // lane lengths without the first lanes' delta bytes
  logic [5:0] base_length [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [5:0] fixed;
    logic [2:0] pc_bytes;
    logic [2:0] address_bytes;

    assign fixed         = 6'd2 + (lane_event[l] ? 6'd2 : 6'd0) + (lane_register[l] ? 6'd9 : 6'd0)
                         + (lane_store[l] ? 6'd10 : 6'd0);
    assign pc_bytes      = pc_first[l] ? 3'd0 : pc_lower_length[3*l +: 3];
    assign address_bytes = (address_first[l] | ~lane_store[l]) ? 3'd0 : address_lower_length[3*l +: 3];
    assign base_length[l] = lane_valid[l] ? fixed + 6'(pc_bytes) + 6'(address_bytes) : 6'd0;
  end

  logic [7:0] base_sum [1:LANES];

  assign base_sum[1] = 8'(base_length[0]);

  for (genvar k = 2; k <= LANES; k++) begin : g_base_sum
    assign base_sum[k] = base_sum[k-1] + 8'(base_length[k-1]);
  end

  for (genvar j = 0; j <= LANES; j++) begin : g_scenario
    for (genvar k = 1; k <= LANES; k++) begin : g_sum
      logic       pc_below;
      logic       address_below;
      logic [7:0] total;

      assign pc_below      = |pc_first[k-1:0];
      assign address_below = |address_first[k-1:0];
      assign total         = base_sum[k] + (pc_below ? 8'(pc_first_length[3*j +: 3]) : 8'd0)
                           + (address_below ? 8'(address_first_length[3*j +: 3]) : 8'd0);
      assign prefix_sums[(j*LANES + k-1)*6 +: 6] = |total[7:6] ? 6'd63 : total[5:0];
    end
  end

endmodule
