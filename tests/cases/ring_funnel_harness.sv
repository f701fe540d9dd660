// ------------------------------------------------------------------
// ring_funnel_harness.sv
// Allocator to drain, with grants as the funnel gives them
// ------------------------------------------------------------------

module ring_funnel_harness
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // configuration
  input  logic                          trace_enable,
  input  logic                          trace_mode,
  input  logic                          flush_request,
  input  logic [COMPARATORS-1:0]        cmp_stop,

  // batch in S2
  input  logic [LANES-1:0]              lane_valid,
  input  logic [COMPARATORS-1:0]        lane_hit,
  input  logic                          ts_sync,
  input  logic [(LANES+1)*LANES*6-1:0]  prefix_sums,
  input  logic [LANES*LANE_BYTES*8-1:0] lane_bytes,
  input  logic [47:0]                   pc_base,
  input  logic [47:0]                   address_base,
  input  logic [47:0]                   chunk_ts,

  // allocation, to the rest of the front
  output logic [LANES:0]                take_count,
  output logic [LANES-1:0]              lane_take,
  output logic                          base_clear,
  output logic [8:0]                    next_line,
  output logic                          writer_active,

  // chunk, to the merge
  output logic [CHUNK_BYTES*8-1:0]      chunk_data,
  output logic [5:0]                    chunk_len,
  output logic [6:0]                    chunk_offset,
  output logic                          line_emit,
  output logic [2:0]                    dropped,

  // merged line
  input  logic [LINE_BYTES*8-1:0]       line_data,

  // ring status and drain
  output logic                          stopped,
  output logic [8:0]                    write_line,
  input  logic [47:0]                   ts_value,
  output logic [LINE_BYTES*8-1:0]       drain_data,
  output logic                          drain_valid,
  output logic                          drain_last,
  output logic [4:0]                    drain_lines,
  input  logic                          grant_request,
  output logic [5:0]                    blocks_ready,
  output logic [31:0]                   lost_lines
);

  // The slice registers its reset once, so its blocks see it change
  // only on a rising edge. A reset input that moved between edges
  // would reach an inverted gate that the slice never lets it reach.
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // A burst's first grant comes only while drain_lines is nonzero,
  // and exactly drain_lines more follow it, in any cycles.
  logic       drain_grant;
  logic [4:0] grants_left;

  assign drain_grant = grant_request & ((grants_left != 5'd0) | (drain_lines != 5'd0));

  always_ff @(posedge clk) begin
    if (!rst_n)
      grants_left <= '0;
    else if (drain_grant)
      grants_left <= (grants_left == 5'd0) ? drain_lines : grants_left - 5'd1;
  end

  // ----------------------------------------------------------------
  // allocator and chunk stage, S2 and S3
  // ----------------------------------------------------------------

  logic [1:0]             half_ready;
  logic                   sync_place;
  logic                   ts_place;
  logic                   overflow;
  logic [3:0]             overflow_count;
  logic [2:0]             s2_dropped;
  logic [5:0]             s2_chunk_len;
  logic [(LANES-1)*6-1:0] lane_offset;
  logic [5:0]             overflow_offset;
  logic [6:0]             s2_chunk_offset;
  logic                   s2_line_emit;
  logic [8:0]             s2_line_index;
  logic                   s2_line_last;
  logic                   s2_line_stop;
  logic                   s2_ring_start;
  logic                   mode_held;
  logic [4:0]             s2_sync_block;
  logic [3:0]             s2_sync_line;
  logic                   s2_enter_write;
  logic [4:0]             s2_enter_block;

  rtu_allocator u_allocator (
    .clk             (clk),
    .rst_n           (rst_q),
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
    .dropped         (s2_dropped),
    .chunk_len       (s2_chunk_len),
    .lane_offset     (lane_offset),
    .overflow_offset (overflow_offset),
    .chunk_offset    (s2_chunk_offset),
    .line_emit       (s2_line_emit),
    .line_index      (s2_line_index),
    .line_last       (s2_line_last),
    .line_stop       (s2_line_stop),
    .ring_start      (s2_ring_start),
    .mode_held       (mode_held),
    .sync_block      (s2_sync_block),
    .sync_line       (s2_sync_line),
    .enter_write     (s2_enter_write),
    .enter_block     (s2_enter_block),
    .next_line       (next_line),
    .writer_active   (writer_active)
  );

  logic [8:0] line_index;
  logic       line_last;
  logic       line_stop;
  logic       ring_start;
  logic       ring_mode;
  logic       sync_write;
  logic [4:0] sync_block;
  logic [8:0] sync_offset;
  logic       enter_write;
  logic [4:0] enter_block;

  rtu_chunk u_chunk (
    .clk             (clk),
    .rst_n           (rst_q),
    .scan_en         (scan_en),
    .lane_bytes      (lane_bytes),
    .lane_valid      (lane_valid),
    .lane_take       (lane_take),
    .lane_offset     (lane_offset),
    .sync_place      (sync_place),
    .ts_place        (ts_place),
    .overflow        (overflow),
    .overflow_count  (overflow_count),
    .dropped_in      (s2_dropped),
    .overflow_offset (overflow_offset),
    .chunk_len_in    (s2_chunk_len),
    .pc_base         (pc_base),
    .address_base    (address_base),
    .ts_value        (chunk_ts),
    .chunk_offset_in (s2_chunk_offset),
    .line_emit_in    (s2_line_emit),
    .line_index_in   (s2_line_index),
    .line_last_in    (s2_line_last),
    .line_stop_in    (s2_line_stop),
    .ring_start_in   (s2_ring_start),
    .ring_mode_in    (mode_held),
    .sync_block_in   (s2_sync_block),
    .sync_line_in    (s2_sync_line),
    .enter_write_in  (s2_enter_write),
    .enter_block_in  (s2_enter_block),
    .chunk_data      (chunk_data),
    .chunk_len       (chunk_len),
    .chunk_offset    (chunk_offset),
    .line_emit       (line_emit),
    .line_index      (line_index),
    .line_last       (line_last),
    .line_stop       (line_stop),
    .ring_start      (ring_start),
    .ring_mode       (ring_mode),
    .sync_write      (sync_write),
    .sync_block      (sync_block),
    .sync_offset     (sync_offset),
    .enter_write     (enter_write),
    .enter_block     (enter_block),
    .dropped         (dropped)
  );

  // ----------------------------------------------------------------
  // ring and drain, S5
  // ----------------------------------------------------------------

  logic [1:0]              half_write;
  logic                    write_valid;
  logic                    write_close;
  logic                    read_en;
  logic [8:0]              read_line;
  logic [LINE_BYTES*8-1:0] read_data;
  logic [4:0]              table_block;
  logic                    table_valid;
  logic [8:0]              table_offset;

  rtu_ring u_ring (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .line_emit    (line_emit),
    .line_index   (line_index),
    .line_data    (line_data),
    .line_last    (line_last),
    .line_stop    (line_stop),
    .ring_start   (ring_start),
    .half_write   (half_write),
    .write_valid  (write_valid),
    .write_line   (write_line),
    .write_close  (write_close),
    .stopped      (stopped),
    .read_en      (read_en),
    .read_line    (read_line),
    .read_data    (read_data),
    .sync_write   (sync_write),
    .sync_block   (sync_block),
    .sync_offset  (sync_offset),
    .enter_write  (enter_write),
    .enter_block  (enter_block),
    .table_block  (table_block),
    .table_valid  (table_valid),
    .table_offset (table_offset)
  );

  rtu_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_q),
    .ring_start   (ring_start),
    .ring_mode    (ring_mode),
    .half_write   (half_write),
    .write_valid  (write_valid),
    .write_line   (write_line),
    .write_close  (write_close),
    .ts_value     (ts_value),
    .table_block  (table_block),
    .table_valid  (table_valid),
    .table_offset (table_offset),
    .read_en      (read_en),
    .read_line    (read_line),
    .read_data    (read_data),
    .drain_data   (drain_data),
    .drain_valid  (drain_valid),
    .drain_last   (drain_last),
    .drain_lines  (drain_lines),
    .drain_grant  (drain_grant),
    .half_ready   (half_ready),
    .blocks_ready (blocks_ready),
    .lost_lines   (lost_lines)
  );

endmodule
