// ------------------------------------------------------------------
// allocator_take_check.sv
// Every lane that the allocator takes is valid
// ------------------------------------------------------------------

module allocator_take_check
  import rtu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         trace_enable,
  input  logic                         trace_mode,
  input  logic                         flush_request,
  input  logic [COMPARATORS-1:0]       cmp_stop,
  input  logic [1:0]                   half_ready,
  input  logic [LANES-1:0]             lane_valid,
  input  logic [COMPARATORS-1:0]       lane_hit,
  input  logic                         ts_sync,
  input  logic [(LANES+1)*LANES*6-1:0] prefix_sums
);

  logic [LANES:0]               take_count;
  logic [LANES-1:0]             lane_take;
  logic                         base_clear;
  logic                         sync_place;
  logic                         ts_place;
  logic                         overflow;
  logic [3:0]                   overflow_count;
  logic [2:0]                   dropped;
  logic [5:0]                   chunk_len;
  logic [(LANES-1)*6-1:0]       lane_offset;
  logic [5:0]                   overflow_offset;
  logic [6:0]                   chunk_offset;
  logic                         line_emit;
  logic [8:0]                   line_index;
  logic                         line_last;
  logic                         line_stop;
  logic                         ring_start;
  logic                         mode_held;
  logic [4:0]                   sync_block;
  logic [3:0]                   sync_line;
  logic                         enter_write;
  logic [4:0]                   enter_block;
  logic [8:0]                   next_line;
  logic                         writer_active;

  rtu_allocator u_allocator (
    .clk             (clk),
    .rst_n           (rst_n),
    .trace_enable    (trace_enable),
    .trace_mode      (trace_mode),
    .flush_request   (flush_request),
    .cmp_stop        (cmp_stop),
    .half_ready      (half_ready),
    .lane_valid      (lane_valid),
    .lane_hit        (lane_hit),
    .ts_sync         (ts_sync),
    .prefix_sums     (prefix_sums),
    .take_count      (take_count),
    .lane_take       (lane_take),
    .base_clear      (base_clear),
    .sync_place      (sync_place),
    .ts_place        (ts_place),
    .overflow        (overflow),
    .overflow_count  (overflow_count),
    .dropped         (dropped),
    .chunk_len       (chunk_len),
    .lane_offset     (lane_offset),
    .overflow_offset (overflow_offset),
    .chunk_offset    (chunk_offset),
    .line_emit       (line_emit),
    .line_index      (line_index),
    .line_last       (line_last),
    .line_stop       (line_stop),
    .ring_start      (ring_start),
    .mode_held       (mode_held),
    .sync_block      (sync_block),
    .sync_line       (sync_line),
    .enter_write     (enter_write),
    .enter_block     (enter_block),
    .next_line       (next_line),
    .writer_active   (writer_active)
  );

  always_comb begin
    assert ((lane_take & ~lane_valid) == '0);
  end

endmodule
