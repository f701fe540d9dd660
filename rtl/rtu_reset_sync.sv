// ------------------------------------------------------------------
// rtu_reset_sync.sv
// Reset pin synchronizer, two stages
// ------------------------------------------------------------------

module rtu_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The pin is sampled like data, because the scan flip-flops of the
  // library have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage1 <= rst_pin_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
