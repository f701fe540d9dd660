// ------------------------------------------------------------------
// rtu_front.sv
// Trace slice stages S0 to S3
// ------------------------------------------------------------------

module rtu_front
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // records as at the slice pins
  input  logic [LANES-1:0]              rec_valid,
  input  logic [LANES*RECORD_BITS-1:0]  rec_data,
  input  logic                          halt_held,

  // timestamp as at the slice pins
  input  logic [47:0]                   ts_value,
  input  logic                          ts_sync,

  // configuration
  input  logic                          trace_enable,
  input  logic                          trace_mode,
  input  logic                          flush_request,
  input  logic [COMPARATORS*64-1:0]     cmp_value,
  input  logic [COMPARATORS*64-1:0]     cmp_mask,
  input  logic [COMPARATORS*3-1:0]      cmp_field,
  input  logic [COMPARATORS*4-1:0]      cmp_lanes,
  input  logic [COMPARATORS-1:0]        cmp_stop,
  input  logic [COMPARATORS-1:0]        cmp_trigger,

  // from the back
  input  logic [1:0]                    half_ready,

  // breakpoint hit register
  output logic [COMPARATORS-1:0]        bp_hit,

  // to the back
  output logic [CHUNK_BYTES*8-1:0]      chunk_data,
  output logic [5:0]                    chunk_len,
  output logic [6:0]                    chunk_offset,
  output logic                          line_emit,
  output logic [8:0]                    line_index,
  output logic                          line_last,
  output logic                          line_stop,
  output logic                          ring_start,
  output logic                          ring_mode,
  output logic                          sync_write,
  output logic [4:0]                    sync_block,
  output logic [8:0]                    sync_offset,
  output logic                          enter_write,
  output logic [4:0]                    enter_block,
  output logic [2:0]                    dropped,

  // status
  output logic [8:0]                    next_line,
  output logic                          writer_active
);

  localparam int SCENARIOS = LANES + 1;

  // ================================================================
  // S0: input registers
  // ================================================================

  logic [LANES-1:0]       s0_valid;
  logic [RECORD_BITS-1:0] s0_record [LANES];
  logic [47:0]            s0_ts;
  logic                   s0_ts_sync;

  // A halted core's clock is gated, so it goes on showing the records
  // of its halt cycle. Lanes are taken only while halt_req was low in
  // the cycle before, so those records are traced and compared once.
  logic [LANES-1:0] pin_valid;

  assign pin_valid = rec_valid & {LANES{~halt_held}};

  for (genvar l = 0; l < LANES; l++) begin : g_s0_lane
    logic                   record_clock;
    logic [RECORD_BITS-1:0] record;

    rtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (pin_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    // holds the last valid record while the lane is idle
    always_ff @(posedge record_clock) begin
      record <= rec_data[l*RECORD_BITS +: RECORD_BITS];
    end

    assign s0_record[l] = record;
  end

  // Lane flags are decoded ahead of the S0 registers, where the
  // records leave half a cycle, to shorten the delta paths of S1.
  logic [LANES-1:0] rec_store;
  logic [LANES-1:1] rec_pc_first;
  logic [LANES-1:1] rec_address_first;

  for (genvar l = 0; l < LANES; l++) begin : g_pin_flags
    assign rec_store[l] = pin_valid[l] & |rec_data[l*RECORD_BITS + ST_BE_LSB +: 8];
  end

  for (genvar l = 1; l < LANES; l++) begin : g_pin_first
    assign rec_pc_first[l]      = pin_valid[l] & ~|pin_valid[l-1:0];
    assign rec_address_first[l] = rec_store[l] & ~|rec_store[l-1:0];
  end

  // lane 0 is first exactly when it is valid, or holds a store
  logic [LANES-1:0] s0_store;
  logic [LANES-1:1] s0_pc_later;
  logic [LANES-1:1] s0_address_later;
  logic [LANES-1:0] s0_pc_first;
  logic [LANES-1:0] s0_address_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid         <= '0;
      s0_store         <= '0;
      s0_pc_later      <= '0;
      s0_address_later <= '0;
      s0_ts_sync       <= 1'b0;
    end else begin
      s0_valid         <= pin_valid;
      s0_store         <= rec_store;
      s0_pc_later      <= rec_pc_first;
      s0_address_later <= rec_address_first;
      s0_ts_sync       <= ts_sync;
    end
  end

  // the timestamp is read only with a timestamp packet
  always_ff @(posedge clk) begin
    s0_ts <= ts_value;
  end

  assign s0_pc_first      = {s0_pc_later, s0_valid[0]};
  assign s0_address_first = {s0_address_later, s0_store[0]};

  // ================================================================
  // S1: comparators
  // ================================================================

  logic [LANES*RECORD_BITS-1:0] s0_records;
  logic [COMPARATORS-1:0]       s1_hit;

  for (genvar l = 0; l < LANES; l++) begin : g_s0_pack
    assign s0_records[l*RECORD_BITS +: RECORD_BITS] = s0_record[l];
  end

  for (genvar k = 0; k < COMPARATORS; k++) begin : g_comparator
    rtu_comparator u_comparator (
      .lane_valid  (s0_valid),
      .lane_store  (s0_store),
      .lane_data   (s0_records),
      .value       (cmp_value[64*k +: 64]),
      .mask        (cmp_mask[64*k +: 64]),
      .field       (cmp_field[3*k +: 3]),
      .lane_enable (cmp_lanes[4*k +: 4]),
      .hit         (s1_hit[k])
    );
  end

  // ================================================================
  // S1: delta lengths and lane sums
  // ================================================================

  // S2 registers and bases, declared here for the S1 candidates
  logic [LANES-1:0]       s2_valid;
  logic [RECORD_BITS-1:0] s2_record [LANES];
  logic [47:0]            pc_base;
  logic [47:0]            address_base;

  logic [LANES-1:0]   s0_event;
  logic [LANES-1:0]   s0_register;
  logic [LANES*48-1:0] s0_pc;
  logic [LANES*48-1:0] s0_address;
  logic [LANES-1:0]   s2_store;
  logic [LANES*48-1:0] s2_pc;
  logic [LANES*48-1:0] s2_address;

  for (genvar l = 0; l < LANES; l++) begin : g_s1_fields
    assign s0_event[l]         = s0_record[l][EXC_BIT] | s0_record[l][INT_BIT];
    assign s0_register[l]      = s0_record[l][RW_VALID_BIT];
    assign s0_pc[48*l +: 48]      = s0_record[l][PC_LSB +: 48];
    assign s0_address[48*l +: 48] = s0_record[l][ST_ADDR_LSB +: 48];
    assign s2_store[l]         = s2_valid[l] & |s2_record[l][ST_BE_LSB +: 8];
    assign s2_pc[48*l +: 48]      = s2_record[l][PC_LSB +: 48];
    assign s2_address[48*l +: 48] = s2_record[l][ST_ADDR_LSB +: 48];
  end

  logic [LANES*3-1:0]     s1_pc_lower_length;
  logic [SCENARIOS*3-1:0] s1_pc_first_length;
  logic [LANES*3-1:0]     s1_address_lower_length;
  logic [SCENARIOS*3-1:0] s1_address_first_length;

  rtu_delta u_pc_delta (
    .value            (s0_pc),
    .present          (s0_valid[LANES-2:1]),
    .first            (s0_pc_first),
    .previous_value   (s2_pc),
    .previous_present (s2_valid),
    .base             (pc_base),
    .lower_length     (s1_pc_lower_length),
    .first_length     (s1_pc_first_length)
  );

  rtu_delta u_address_delta (
    .value            (s0_address),
    .present          (s0_store[LANES-2:1]),
    .first            (s0_address_first),
    .previous_value   (s2_address),
    .previous_present (s2_store),
    .base             (address_base),
    .lower_length     (s1_address_lower_length),
    .first_length     (s1_address_first_length)
  );

  logic [SCENARIOS*LANES*6-1:0] s1_prefix_sums;

  rtu_lane_sums u_lane_sums (
    .lane_valid           (s0_valid),
    .lane_event           (s0_event),
    .lane_register        (s0_register),
    .lane_store           (s0_store),
    .pc_lower_length      (s1_pc_lower_length),
    .pc_first             (s0_pc_first),
    .pc_first_length      (s1_pc_first_length),
    .address_lower_length (s1_address_lower_length),
    .address_first        (s0_address_first),
    .address_first_length (s1_address_first_length),
    .prefix_sums          (s1_prefix_sums)
  );

  // ================================================================
  // S1 to S2 registers
  // ================================================================

  // The first-lane lengths of the batch in S1 are chosen here by the
  // allocation of the batch in S2, which is their scenario; S2 then
  // starts its lane layout from registers.
  logic [SCENARIOS-1:0] take_count;
  logic [2:0]           pc_first_next;
  logic [2:0]           address_first_next;

  always_comb begin
    pc_first_next      = '0;
    address_first_next = '0;
    for (int j = 0; j < SCENARIOS; j++) begin
      pc_first_next      = pc_first_next | ({3{take_count[j]}} & s1_pc_first_length[3*j +: 3]);
      address_first_next = address_first_next | ({3{take_count[j]}} & s1_address_first_length[3*j +: 3]);
    end
  end

  // S2 keeps the last valid record of an idle lane, and every use of
  // it is qualified by s2_valid. The record is held inverted: the
  // flip-flops of the library have only an inverting output, so the
  // copy from S0 and the reads in S2 need no inverters.
  for (genvar l = 0; l < LANES; l++) begin : g_s2_lane
    logic                   record_clock;
    logic [RECORD_BITS-1:0] record_low;

    rtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (s0_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    always_ff @(posedge record_clock) begin
      record_low <= ~s0_record[l];
    end

    assign s2_record[l] = ~record_low;
  end

  logic [47:0]                  s2_ts_low;
  logic                         s2_ts_sync;
  logic [COMPARATORS-1:0]       s2_hit;
  logic [(LANES-1)*3-1:0]       s2_pc_lower_length;
  logic [LANES-1:1]             s2_pc_first;
  logic [2:0]                   s2_pc_first_length;
  logic [(LANES-1)*3-1:0]       s2_address_lower_length;
  logic [LANES-1:1]             s2_address_first;
  logic [2:0]                   s2_address_first_length;
  logic [SCENARIOS*LANES*6-1:0] s2_prefix_sums;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid         <= '0;
      s2_ts_sync       <= 1'b0;
      s2_hit           <= '0;
      s2_pc_first      <= '0;
      s2_address_first <= '0;
    end else begin
      s2_valid         <= s0_valid;
      s2_ts_sync       <= s0_ts_sync;
      s2_hit           <= s1_hit;
      s2_pc_first      <= s0_pc_first[LANES-1:1];
      s2_address_first <= s0_address_first[LANES-1:1];
    end
  end

  // Pipeline data, read only for valid lanes or an active writer. The
  // timestamp is held inverted, as the records are.
  always_ff @(posedge clk) begin
    s2_ts_low               <= ~s0_ts;
    s2_pc_lower_length      <= s1_pc_lower_length[LANES*3-1:3];
    s2_pc_first_length      <= pc_first_next;
    s2_address_lower_length <= s1_address_lower_length[LANES*3-1:3];
    s2_address_first_length <= address_first_next;
    s2_prefix_sums          <= s1_prefix_sums;
  end

  // ================================================================
  // S2: breakpoint hit register
  // ================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      bp_hit <= '0;
    else
      bp_hit <= s2_hit & cmp_trigger;
  end

  // ================================================================
  // S2: allocation
  // ================================================================

  logic [LANES-1:0]       lane_take;
  logic                   base_clear;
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
    .rst_n           (rst_n),
    .trace_enable    (trace_enable),
    .trace_mode      (trace_mode),
    .flush_request   (flush_request),
    .cmp_stop        (cmp_stop),
    .half_ready      (half_ready),
    .lane_valid      (s2_valid),
    .lane_hit        (s2_hit),
    .ts_sync         (s2_ts_sync),
    .prefix_sums     (s2_prefix_sums),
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

  // ================================================================
  // S2: delta bytes and lane layout
  // ================================================================

  // first-lane lengths of this batch, chosen in the cycle before
  logic [2:0] pc_first_length;
  logic [2:0] address_first_length;

  assign pc_first_length      = s2_pc_first_length;
  assign address_first_length = s2_address_first_length;

  // bases within the batch: the nearest lower lane
  logic [47:0] pc_lower [1:LANES-1];
  logic [47:0] address_lower [1:LANES-1];

  assign pc_lower[1]      = s2_pc[0 +: 48];
  assign pc_lower[2]      = s2_valid[1] ? s2_pc[48 +: 48] : pc_lower[1];
  assign pc_lower[3]      = s2_valid[2] ? s2_pc[96 +: 48] : pc_lower[2];
  assign address_lower[1] = s2_address[0 +: 48];
  assign address_lower[2] = s2_store[1] ? s2_address[48 +: 48] : address_lower[1];
  assign address_lower[3] = s2_store[2] ? s2_address[96 +: 48] : address_lower[2];

  logic [LANES*LANE_BYTES*8-1:0] lane_bytes;

  for (genvar l = 0; l < LANES; l++) begin : g_layout
    logic [2:0]  pc_length;
    logic [2:0]  address_length;
    logic [47:0] pc_reference;
    logic [47:0] address_reference;

    if (l == 0) begin : g_first
      assign pc_length         = pc_first_length;
      assign address_length    = address_first_length;
      assign pc_reference      = pc_base;
      assign address_reference = address_base;
    end else begin : g_other
      assign pc_length         = s2_pc_first[l] ? pc_first_length : s2_pc_lower_length[3*(l-1) +: 3];
      assign address_length    = s2_address_first[l] ? address_first_length
                                                     : s2_address_lower_length[3*(l-1) +: 3];
      assign pc_reference      = s2_pc_first[l] ? pc_base : pc_lower[l];
      assign address_reference = s2_address_first[l] ? address_base : address_lower[l];
    end

    rtu_lane_layout u_layout (
      .record         (s2_record[l]),
      .pc_length      (pc_length),
      .pc_delta       (s2_pc[48*l +: 48] ^ pc_reference),
      .address_length (address_length),
      .address_delta  (s2_address[48*l +: 48] ^ address_reference),
      .lane_bytes     (lane_bytes[l*LANE_BYTES*8 +: LANE_BYTES*8])
    );
  end

  // ================================================================
  // S2: base registers
  // ================================================================

  // The highest lane taken becomes the base. While the writer is idle
  // no lane is taken and the bases load 0, so a trace starts from 0.
  logic [LANES-1:0] pc_source;
  logic [LANES-1:0] address_source;
  logic [47:0]      pc_next;
  logic [47:0]      address_next;

  always_comb begin
    pc_next      = '0;
    address_next = '0;
    for (int l = 0; l < LANES; l++) begin
      pc_source[l]      = lane_take[l];
      address_source[l] = lane_take[l] & s2_store[l];
      for (int h = l + 1; h < LANES; h++) begin
        pc_source[l]      = pc_source[l] & ~lane_take[h];
        address_source[l] = address_source[l] & ~(lane_take[h] & s2_store[h]);
      end
      pc_next      = pc_next | ({48{pc_source[l]}} & s2_pc[48*l +: 48]);
      address_next = address_next | ({48{address_source[l]}} & s2_address[48*l +: 48]);
    end
  end

  logic pc_base_clock;
  logic address_base_clock;

  rtu_clock_gate u_pc_base_gate (
    .clk       (clk),
    .enable    (base_clear | |pc_source | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (pc_base_clock)
  );

  rtu_clock_gate u_address_base_gate (
    .clk       (clk),
    .enable    (base_clear | |address_source | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (address_base_clock)
  );

  always_ff @(posedge pc_base_clock) begin
    if (!rst_n)
      pc_base <= '0;
    else
      pc_base <= pc_next;
  end

  always_ff @(posedge address_base_clock) begin
    if (!rst_n)
      address_base <= '0;
    else
      address_base <= address_next;
  end

  // ================================================================
  // S3: chunk
  // ================================================================

  rtu_chunk u_chunk (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .lane_bytes      (lane_bytes),
    .lane_valid      (s2_valid),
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
    .ts_value        (~s2_ts_low),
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

endmodule
