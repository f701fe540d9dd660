// ------------------------------------------------------------------
// entry_gate_check.sv
// Side-table write against the drain's read of that entry
// ------------------------------------------------------------------

module entry_gate_check
  import rtu_pkg::*;
#(
  parameter int ENTRY = 18
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          trace_enable,
  input  logic                          trace_mode,
  input  logic                          flush_request,
  input  logic [COMPARATORS-1:0]        cmp_stop,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [COMPARATORS-1:0]        lane_hit,
  input  logic                          ts_sync,
  input  logic [(LANES+1)*LANES*6-1:0]  prefix_sums,
  input  logic [LANES*LANE_BYTES*8-1:0] lane_bytes,
  input  logic [47:0]                   pc_base,
  input  logic [47:0]                   address_base,
  input  logic [47:0]                   chunk_ts,
  input  logic [LINE_BYTES*8-1:0]       line_data,
  input  logic [47:0]                   ts_value,
  input  logic                          grant_request,
  output logic                          released,
  output logic                          entry_write,
  output logic                          offer_load,
  output logic                          offer_entry,
  output logic                          header_grant
);

  ring_funnel_harness u_harness (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .trace_enable  (trace_enable),
    .trace_mode    (trace_mode),
    .flush_request (flush_request),
    .cmp_stop      (cmp_stop),
    .lane_valid    (lane_valid),
    .lane_hit      (lane_hit),
    .ts_sync       (ts_sync),
    .prefix_sums   (prefix_sums),
    .lane_bytes    (lane_bytes),
    .pc_base       (pc_base),
    .address_base  (address_base),
    .chunk_ts      (chunk_ts),
    .take_count    (),
    .lane_take     (),
    .base_clear    (),
    .next_line     (),
    .writer_active (),
    .chunk_data    (),
    .chunk_len     (),
    .chunk_offset  (),
    .line_emit     (),
    .dropped       (),
    .line_data     (line_data),
    .stopped       (),
    .write_line    (),
    .ts_value      (ts_value),
    .drain_data    (),
    .drain_valid   (),
    .drain_last    (),
    .drain_lines   (),
    .grant_request (grant_request),
    .blocks_ready  (),
    .lost_lines    ()
  );

  // writes of the entry, and the drain's loads of the table word
  assign released     = u_harness.rst_q;
  assign entry_write  = u_harness.u_ring.g_entry[ENTRY].sync_hit | u_harness.u_ring.g_entry[ENTRY].enter_hit;
  assign offer_load   = u_harness.u_drain.offer_load;
  assign offer_entry  = u_harness.table_block == 5'(ENTRY);
  assign header_grant = u_harness.u_drain.header_grant;

endmodule
