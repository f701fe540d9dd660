// ------------------------------------------------------------------
// mutant_lane_gate_miter.sv
// Chunk stage against its always-enabled lane 0 gate
// ------------------------------------------------------------------

module mutant_lane_gate_miter
  import rtu_pkg::*;
#(
  parameter bit VALID_TAKES = 1'b1
)
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES*LANE_BYTES*8-1:0] lane_bytes,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_take_free,
  input  logic [(LANES-1)*6-1:0]        lane_offset,
  input  logic                          sync_place,
  input  logic                          ts_place,
  input  logic                          overflow,
  input  logic [3:0]                    overflow_count,
  input  logic [2:0]                    dropped_in,
  input  logic [5:0]                    overflow_offset,
  input  logic [5:0]                    chunk_len_in,
  input  logic [47:0]                   pc_base,
  input  logic [47:0]                   address_base,
  input  logic [47:0]                   ts_value,
  input  logic [6:0]                    chunk_offset_in,
  input  logic                          line_emit_in,
  input  logic [8:0]                    line_index_in,
  input  logic                          line_last_in,
  input  logic                          line_stop_in,
  input  logic                          ring_start_in,
  input  logic                          ring_mode_in,
  input  logic [4:0]                    sync_block_in,
  input  logic [3:0]                    sync_line_in,
  input  logic                          enter_write_in,
  input  logic [4:0]                    enter_block_in
);

  // The allocator takes only valid lanes (allocator_take_check), so
  // the environment gives no other take. VALID_TAKES = 0 lets any
  // lane be taken, which must make the two differ.
  logic [LANES-1:0] lane_take;

  assign lane_take = VALID_TAKES ? lane_take_free & lane_valid : lane_take_free;

  // scan held off, as in the mutant check
  logic scan_en;

  assign scan_en = 1'b0;

  // outputs of both
  logic [CHUNK_BYTES*8-1:0]      chunk_data_golden;
  logic [CHUNK_BYTES*8-1:0]      chunk_data_mutant;
  logic [5:0]                    chunk_len_golden;
  logic [5:0]                    chunk_len_mutant;
  logic [6:0]                    chunk_offset_golden;
  logic [6:0]                    chunk_offset_mutant;
  logic                          line_emit_golden;
  logic                          line_emit_mutant;
  logic [8:0]                    line_index_golden;
  logic [8:0]                    line_index_mutant;
  logic                          line_last_golden;
  logic                          line_last_mutant;
  logic                          line_stop_golden;
  logic                          line_stop_mutant;
  logic                          ring_start_golden;
  logic                          ring_start_mutant;
  logic                          ring_mode_golden;
  logic                          ring_mode_mutant;
  logic                          sync_write_golden;
  logic                          sync_write_mutant;
  logic [4:0]                    sync_block_golden;
  logic [4:0]                    sync_block_mutant;
  logic [8:0]                    sync_offset_golden;
  logic [8:0]                    sync_offset_mutant;
  logic                          enter_write_golden;
  logic                          enter_write_mutant;
  logic [4:0]                    enter_block_golden;
  logic [4:0]                    enter_block_mutant;
  logic [2:0]                    dropped_golden;
  logic [2:0]                    dropped_mutant;

  rtu_chunk u_golden (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_bytes      (lane_bytes),
    .lane_valid      (lane_valid),
    .lane_take       (lane_take),
    .lane_offset     (lane_offset),
    .sync_place      (sync_place),
    .ts_place        (ts_place),
    .overflow        (overflow),
    .overflow_count  (overflow_count),
    .dropped_in      (dropped_in),
    .overflow_offset (overflow_offset),
    .chunk_len_in    (chunk_len_in),
    .pc_base         (pc_base),
    .address_base    (address_base),
    .ts_value        (ts_value),
    .chunk_offset_in (chunk_offset_in),
    .line_emit_in    (line_emit_in),
    .line_index_in   (line_index_in),
    .line_last_in    (line_last_in),
    .line_stop_in    (line_stop_in),
    .ring_start_in   (ring_start_in),
    .ring_mode_in    (ring_mode_in),
    .sync_block_in   (sync_block_in),
    .sync_line_in    (sync_line_in),
    .enter_write_in  (enter_write_in),
    .enter_block_in  (enter_block_in),
    .chunk_data      (chunk_data_golden),
    .chunk_len       (chunk_len_golden),
    .chunk_offset    (chunk_offset_golden),
    .line_emit       (line_emit_golden),
    .line_index      (line_index_golden),
    .line_last       (line_last_golden),
    .line_stop       (line_stop_golden),
    .ring_start      (ring_start_golden),
    .ring_mode       (ring_mode_golden),
    .sync_write      (sync_write_golden),
    .sync_block      (sync_block_golden),
    .sync_offset     (sync_offset_golden),
    .enter_write     (enter_write_golden),
    .enter_block     (enter_block_golden),
    .dropped         (dropped_golden)
  );

  rtu_chunk_mutant u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_bytes      (lane_bytes),
    .lane_valid      (lane_valid),
    .lane_take       (lane_take),
    .lane_offset     (lane_offset),
    .sync_place      (sync_place),
    .ts_place        (ts_place),
    .overflow        (overflow),
    .overflow_count  (overflow_count),
    .dropped_in      (dropped_in),
    .overflow_offset (overflow_offset),
    .chunk_len_in    (chunk_len_in),
    .pc_base         (pc_base),
    .address_base    (address_base),
    .ts_value        (ts_value),
    .chunk_offset_in (chunk_offset_in),
    .line_emit_in    (line_emit_in),
    .line_index_in   (line_index_in),
    .line_last_in    (line_last_in),
    .line_stop_in    (line_stop_in),
    .ring_start_in   (ring_start_in),
    .ring_mode_in    (ring_mode_in),
    .sync_block_in   (sync_block_in),
    .sync_line_in    (sync_line_in),
    .enter_write_in  (enter_write_in),
    .enter_block_in  (enter_block_in),
    .chunk_data      (chunk_data_mutant),
    .chunk_len       (chunk_len_mutant),
    .chunk_offset    (chunk_offset_mutant),
    .line_emit       (line_emit_mutant),
    .line_index      (line_index_mutant),
    .line_last       (line_last_mutant),
    .line_stop       (line_stop_mutant),
    .ring_start      (ring_start_mutant),
    .ring_mode       (ring_mode_mutant),
    .sync_write      (sync_write_mutant),
    .sync_block      (sync_block_mutant),
    .sync_offset     (sync_offset_mutant),
    .enter_write     (enter_write_mutant),
    .enter_block     (enter_block_mutant),
    .dropped         (dropped_mutant)
  );

  // reset for the first two cycles
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3)
      age <= age + 2'd1;
  end

  // Chunk data loads during reset with no reset of its own, so the
  // outputs are compared from the third cycle on.
  always_comb begin
    if (age < 2'd2)
      assume (!rst_n);
    if (age >= 2'd2) begin
      assert (chunk_data_golden == chunk_data_mutant);
      assert (chunk_len_golden == chunk_len_mutant);
      assert (chunk_offset_golden == chunk_offset_mutant);
      assert (line_emit_golden == line_emit_mutant);
      assert (line_index_golden == line_index_mutant);
      assert (line_last_golden == line_last_mutant);
      assert (line_stop_golden == line_stop_mutant);
      assert (ring_start_golden == ring_start_mutant);
      assert (ring_mode_golden == ring_mode_mutant);
      assert (sync_write_golden == sync_write_mutant);
      assert (sync_block_golden == sync_block_mutant);
      assert (sync_offset_golden == sync_offset_mutant);
      assert (enter_write_golden == enter_write_mutant);
      assert (enter_block_golden == enter_block_mutant);
      assert (dropped_golden == dropped_mutant);
    end
  end

endmodule
