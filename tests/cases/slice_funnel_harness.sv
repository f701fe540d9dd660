// ------------------------------------------------------------------
// slice_funnel_harness.sv
// Slice with grants as the funnel gives them
// ------------------------------------------------------------------

module slice_funnel_harness
  import rtu_pkg::*;
(
  input  logic                         clk_trace,
  input  logic                         rst_n,
  input  logic [LANES-1:0]             rec_valid,
  input  logic [LANES*RECORD_BITS-1:0] rec_data,
  output logic                         halt_req,
  output logic [255:0]                 drain_data,
  output logic                         drain_valid,
  output logic                         drain_last,
  output logic [4:0]                   drain_lines,
  input  logic                         grant_request,
  input  logic                         reg_valid,
  input  logic                         reg_write,
  input  logic [7:0]                   reg_addr,
  input  logic [31:0]                  reg_wdata,
  output logic                         reg_rvalid,
  output logic [31:0]                  reg_rdata,
  output logic [COMPARATORS-1:0]       bp_hit,
  input  logic                         halt_in,
  input  logic [47:0]                  ts_value,
  input  logic                         ts_sync,
  input  logic                         scan_en,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out
);

  // A burst's first grant comes only while drain_lines is nonzero,
  // and exactly drain_lines more follow it, in any cycles.
  logic       drain_grant;
  logic [4:0] grants_left;

  assign drain_grant = grant_request & ((grants_left != 5'd0) | (drain_lines != 5'd0));

  always_ff @(posedge clk_trace) begin
    if (!rst_n)
      grants_left <= '0;
    else if (drain_grant)
      grants_left <= (grants_left == 5'd0) ? drain_lines : grants_left - 5'd1;
  end

  rtu_slice u_slice (
    .clk_trace   (clk_trace),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .halt_req    (halt_req),
    .drain_data  (drain_data),
    .drain_valid (drain_valid),
    .drain_last  (drain_last),
    .drain_lines (drain_lines),
    .drain_grant (drain_grant),
    .reg_valid   (reg_valid),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rvalid  (reg_rvalid),
    .reg_rdata   (reg_rdata),
    .bp_hit      (bp_hit),
    .halt_in     (halt_in),
    .ts_value    (ts_value),
    .ts_sync     (ts_sync),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
