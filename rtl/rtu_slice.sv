// ------------------------------------------------------------------
// rtu_slice.sv
// Trace slice for one core
// ------------------------------------------------------------------

module rtu_slice
  import rtu_pkg::*;
(
  input  logic                   clk_trace,
  input  logic                   rst_n,

  // records and halt, north edge
  input  logic [LANES-1:0]       rec_valid,
  input  logic [LANES*RECORD_BITS-1:0] rec_data,
  output logic                   halt_req,

  // drain, south edge
  output logic [255:0]           drain_data,
  output logic                   drain_valid,
  output logic                   drain_last,
  output logic [4:0]             drain_lines,
  input  logic                   drain_grant,

  // register bus
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_rvalid,
  output logic [31:0]            reg_rdata,

  // breakpoints and halt
  output logic [COMPARATORS-1:0] bp_hit,
  input  logic                   halt_in,

  // timestamp
  input  logic [47:0]            ts_value,
  input  logic                   ts_sync,

  // scan
  input  logic                   scan_en,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  // ----------------------------------------------------------------
  // reset and halt
  // ----------------------------------------------------------------

  // The reset register itself has no reset.
  logic rst_q;

  always_ff @(posedge clk_trace) begin
    rst_q <= rst_n;
  end

  // halt_req one cycle late, for the flush of a rising halt_in and to
  // hold off the lanes that a halted core keeps showing
  logic halt_previous;
  logic flush_write;
  logic flush_request;

  always_ff @(posedge clk_trace) begin
    if (!rst_q) begin
      halt_req      <= 1'b0;
      halt_previous <= 1'b0;
    end else begin
      halt_req      <= halt_in;
      halt_previous <= halt_req;
    end
  end

  assign flush_request = (halt_req & ~halt_previous) | flush_write;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // ----------------------------------------------------------------
  // front, S0 to S3
  // ----------------------------------------------------------------

  logic                          trace_enable;
  logic                          trace_mode;
  logic [COMPARATORS*64-1:0]     cmp_value;
  logic [COMPARATORS*64-1:0]     cmp_mask;
  logic [COMPARATORS*3-1:0]      cmp_field;
  logic [COMPARATORS*4-1:0]      cmp_lanes;
  logic [COMPARATORS-1:0]        cmp_stop;
  logic [COMPARATORS-1:0]        cmp_trigger;

  logic [CHUNK_BYTES*8-1:0]      chunk_data;
  logic [5:0]                    chunk_len;
  logic [6:0]                    chunk_offset;
  logic                          line_emit;
  logic [8:0]                    line_index;
  logic                          line_last;
  logic                          line_stop;
  logic                          ring_start;
  logic                          ring_mode;
  logic                          sync_write;
  logic [4:0]                    sync_block;
  logic [8:0]                    sync_offset;
  logic                          enter_write;
  logic [4:0]                    enter_block;
  logic [2:0]                    dropped;
  logic [8:0]                    next_line;
  logic                          writer_active;
  logic [1:0]                    half_ready;

  rtu_front u_front (
    .clk           (clk_trace),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .halt_held     (halt_previous),
    .ts_value      (ts_value),
    .ts_sync       (ts_sync),
    .trace_enable  (trace_enable),
    .trace_mode    (trace_mode),
    .flush_request (flush_request),
    .cmp_value     (cmp_value),
    .cmp_mask      (cmp_mask),
    .cmp_field     (cmp_field),
    .cmp_lanes     (cmp_lanes),
    .cmp_stop      (cmp_stop),
    .cmp_trigger   (cmp_trigger),
    .half_ready    (half_ready),
    .bp_hit        (bp_hit),
    .chunk_data    (chunk_data),
    .chunk_len     (chunk_len),
    .chunk_offset  (chunk_offset),
    .line_emit     (line_emit),
    .line_index    (line_index),
    .line_last     (line_last),
    .line_stop     (line_stop),
    .ring_start    (ring_start),
    .ring_mode     (ring_mode),
    .sync_write    (sync_write),
    .sync_block    (sync_block),
    .sync_offset   (sync_offset),
    .enter_write   (enter_write),
    .enter_block   (enter_block),
    .dropped       (dropped),
    .next_line     (next_line),
    .writer_active (writer_active)
  );

  // ----------------------------------------------------------------
  // merge, S4
  // ----------------------------------------------------------------

  logic [LINE_BYTES*8-1:0] line_data;

  rtu_merge u_merge (
    .clk          (clk_trace),
    .rst_n        (rst_q),
    .chunk_data   (chunk_data),
    .chunk_len    (chunk_len),
    .chunk_offset (chunk_offset),
    .line_emit    (line_emit),
    .line_data    (line_data)
  );

  // ----------------------------------------------------------------
  // ring, write enables and stop, S5
  // ----------------------------------------------------------------

  logic [1:0]              half_write;
  logic                    write_valid;
  logic [8:0]              write_line;
  logic                    write_close;
  logic                    stopped;
  logic                    read_en;
  logic [8:0]              read_line;
  logic [LINE_BYTES*8-1:0] read_data;
  logic [4:0]              table_block;
  logic                    table_valid;
  logic [8:0]              table_offset;

  rtu_ring u_ring (
    .clk          (clk_trace),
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

  // ----------------------------------------------------------------
  // drain
  // ----------------------------------------------------------------

  logic [5:0]  blocks_ready;
  logic [31:0] lost_lines;

  rtu_drain u_drain (
    .clk          (clk_trace),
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

  // ----------------------------------------------------------------
  // registers
  // ----------------------------------------------------------------

  rtu_slice_regs u_regs (
    .clk           (clk_trace),
    .rst_n         (rst_q),
    .scan_en       (scan_en),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rvalid    (reg_rvalid),
    .reg_rdata     (reg_rdata),
    .trace_enable  (trace_enable),
    .trace_mode    (trace_mode),
    .flush_write   (flush_write),
    .cmp_value     (cmp_value),
    .cmp_mask      (cmp_mask),
    .cmp_field     (cmp_field),
    .cmp_lanes     (cmp_lanes),
    .cmp_stop      (cmp_stop),
    .cmp_trigger   (cmp_trigger),
    .next_line     (next_line),
    .writer_active (writer_active),
    .stopped       (stopped),
    .stop_line     (write_line),
    .blocks_ready  (blocks_ready),
    .dropped       (dropped),
    .lost_lines    (lost_lines)
  );

endmodule
