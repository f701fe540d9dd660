// ------------------------------------------------------------------
// drain_funnel_harness.sv
// Drain with grants as the funnel gives them
// ------------------------------------------------------------------

module drain_funnel_harness
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_start,
  input  logic                    ring_mode,
  input  logic [1:0]              half_write,
  input  logic                    write_valid,
  input  logic [8:0]              write_line,
  input  logic                    write_close,
  input  logic [47:0]             ts_value,
  output logic [4:0]              table_block,
  input  logic                    table_valid,
  input  logic [8:0]              table_offset,
  output logic                    read_en,
  output logic [8:0]              read_line,
  input  logic [LINE_BYTES*8-1:0] read_data,
  output logic [LINE_BYTES*8-1:0] drain_data,
  output logic                    drain_valid,
  output logic                    drain_last,
  output logic [4:0]              drain_lines,
  input  logic                    grant_request,
  output logic [1:0]              half_ready,
  output logic [5:0]              blocks_ready,
  output logic [31:0]             lost_lines
);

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

  rtu_drain u_drain (
    .clk          (clk),
    .rst_n        (rst_n),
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
