// ------------------------------------------------------------------
// rtu_chunk.sv
// S3 chunk assembly and the registers to the back
// ------------------------------------------------------------------

module rtu_chunk
  import rtu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // lanes and allocation from S2
  input  logic [LANES*LANE_BYTES*8-1:0] lane_bytes,
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0]              lane_take,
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

  // placement from S2
  input  logic [6:0]                    chunk_offset_in,
  input  logic                          line_emit_in,
  input  logic [8:0]                    line_index_in,    // line pointer before the chunk
  input  logic                          line_last_in,
  input  logic                          line_stop_in,
  input  logic                          ring_start_in,
  input  logic                          ring_mode_in,     // the allocator's mode register, aligned with S3
  input  logic [4:0]                    sync_block_in,
  input  logic [3:0]                    sync_line_in,
  input  logic                          enter_write_in,
  input  logic [4:0]                    enter_block_in,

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
  output logic [2:0]                    dropped
);

  localparam int LANE_BITS  = LANE_BYTES * 8;
  localparam int CHUNK_BITS = CHUNK_BYTES * 8;

  // ================================================================
  // S2 to S3 registers
  // ================================================================

  // Lanes load while valid. A lane that is not taken is left out by
  // its shift selects, so the data needs no mask. The two kind bits of
  // a lane's first byte are the constant of an instruction packet.
  // Wide data is held inverted here, as in S2, because the flip-flops
  // have only an inverting output.
  logic [LANE_BITS-1:0] lane [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                 lane_clock;
    logic [LANE_BITS-1:2] bytes_low;

    rtu_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_valid[l]),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      bytes_low <= ~lane_bytes[l*LANE_BITS + 2 +: LANE_BITS - 2];
    end

    assign lane[l] = {~bytes_low, PKT_INSTRUCTION};
  end

  // sync and timestamp payloads, loaded only when placed
  logic        sync_clock;
  logic        stamp_clock;
  logic [47:0] sync_pc_low;
  logic [47:0] sync_address_low;
  logic [47:0] stamp_value;

  rtu_clock_gate u_sync_gate (
    .clk       (clk),
    .enable    (sync_place),
    .scan_en   (scan_en),
    .gated_clk (sync_clock)
  );

  rtu_clock_gate u_stamp_gate (
    .clk       (clk),
    .enable    (ts_place),
    .scan_en   (scan_en),
    .gated_clk (stamp_clock)
  );

  always_ff @(posedge sync_clock) begin
    sync_pc_low      <= ~pc_base;
    sync_address_low <= ~address_base;
  end

  always_ff @(posedge stamp_clock) begin
    stamp_value <= ts_value;
  end

  // Shift selects are decoded before the registers, radix 4 and
  // one-hot, so that S3 starts with its mux selects. The top group
  // has no value 3, which would shift a lane past the chunk. Lane 0
  // goes to one of four places behind the sync and timestamp packets.
  localparam int GROUPS  = 3;
  localparam int SELECTS = 4 * GROUPS - 1;

  logic [3:0]                   head_place;
  logic [(LANES-1)*SELECTS-1:0] shift_select;

  assign head_place[0] = lane_take[0] & ~sync_place & ~ts_place;
  assign head_place[1] = lane_take[0] & ~sync_place & ts_place;
  assign head_place[2] = lane_take[0] & sync_place & ~ts_place;
  assign head_place[3] = lane_take[0] & sync_place & ts_place;

  for (genvar l = 1; l < LANES; l++) begin : g_select
    for (genvar i = 0; i < SELECTS; i++) begin : g_value
      assign shift_select[(l-1)*SELECTS + i] = lane_take[l] & (lane_offset[6*(l-1) + 2*(i/4) +: 2] == 2'(i % 4));
    end
  end

  // Each select is held in eight registers, one for every six bytes
  // of the chunk. A single register would drive some 380 mux inputs,
  // and its buffer tree would sit at the head of the S3 path. The
  // registers hold the selects active low, so that the inverting
  // output of the flip-flop drives the muxes without an inverter. A
  // copy that no byte of its six can use is unread and left out by
  // synthesis.
  localparam int COPIES = 8;
  localparam int SPAN   = CHUNK_BYTES / COPIES;

  logic [3:0]                   place_low_s3 [COPIES];
  logic [(LANES-1)*SELECTS-1:0] select_low_s3 [COPIES];

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (!rst_n) begin
        place_low_s3[c]  <= '1;
        select_low_s3[c] <= '1;
      end else begin
        place_low_s3[c]  <= ~head_place;
        select_low_s3[c] <= ~shift_select;
      end
    end
  end

  // allocation and placement
  logic                          sync_s3;
  logic                          stamp_s3;
  logic                          overflow_s3;
  logic [2:0]                    dropped_s3;
  logic [3:0]                    overflow_count_s3;
  logic [5:0]                    overflow_offset_s3;
  logic [5:0]                    chunk_len_s3;
  logic [6:0]                    chunk_offset_s3;
  logic                          line_emit_s3;
  logic [8:0]                    line_index_s3;
  logic                          line_last_s3;
  logic                          line_stop_s3;
  logic                          ring_start_s3;
  logic [4:0]                    sync_block_s3;
  logic [3:0]                    sync_line_s3;
  logic                          enter_write_s3;
  logic [4:0]                    enter_block_s3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_s3            <= 1'b0;
      stamp_s3           <= 1'b0;
      overflow_s3        <= 1'b0;
      dropped_s3         <= '0;
      chunk_len_s3       <= '0;
      chunk_offset_s3    <= '0;
      line_emit_s3       <= 1'b0;
      line_index_s3      <= '0;
      line_last_s3       <= 1'b0;
      line_stop_s3       <= 1'b0;
      ring_start_s3      <= 1'b0;
      sync_block_s3      <= '0;
      sync_line_s3       <= '0;
      enter_write_s3     <= 1'b0;
      enter_block_s3     <= '0;
    end else begin
      sync_s3            <= sync_place;
      stamp_s3           <= ts_place;
      overflow_s3        <= overflow;
      dropped_s3         <= dropped_in;
      chunk_len_s3       <= chunk_len_in;
      chunk_offset_s3    <= chunk_offset_in;
      line_emit_s3       <= line_emit_in;
      line_index_s3      <= line_index_in;
      line_last_s3       <= line_last_in;
      line_stop_s3       <= line_stop_in;
      ring_start_s3      <= ring_start_in;
      sync_block_s3      <= sync_block_in;
      sync_line_s3       <= sync_line_in;
      enter_write_s3     <= enter_write_in;
      enter_block_s3     <= enter_block_in;
    end
  end

  // read only with the overflow packet
  always_ff @(posedge clk) begin
    overflow_count_s3  <= overflow_count;
    overflow_offset_s3 <= overflow_offset;
  end

  // ================================================================
  // S3 assembly
  // ================================================================

  // lane 0 follows the sync and timestamp packets directly
  logic [CHUNK_BITS-1:0] placed [LANES];
  logic [CHUNK_BITS-1:0] lane0_at [4];
  logic [CHUNK_BITS-1:0] lane0_placed;

  assign lane0_at[0] = CHUNK_BITS'(lane[0]);
  assign lane0_at[1] = CHUNK_BITS'(lane[0]) << (8 * TIMESTAMP_BYTES);
  assign lane0_at[2] = CHUNK_BITS'(lane[0]) << (8 * SYNC_BYTES);
  assign lane0_at[3] = CHUNK_BITS'(lane[0]) << (8 * (SYNC_BYTES + TIMESTAMP_BYTES));

  for (genvar b = 0; b < CHUNK_BYTES; b++) begin : g_lane0_byte
    localparam int C = b / SPAN;

    assign lane0_placed[8*b +: 8] = ({8{~place_low_s3[C][0]}} & lane0_at[0][8*b +: 8])
                                  | ({8{~place_low_s3[C][1]}} & lane0_at[1][8*b +: 8])
                                  | ({8{~place_low_s3[C][2]}} & lane0_at[2][8*b +: 8])
                                  | ({8{~place_low_s3[C][3]}} & lane0_at[3][8*b +: 8]);
  end

  assign placed[0] = lane0_placed;

  for (genvar l = 1; l < LANES; l++) begin : g_place
    logic [COPIES*GROUPS*4-1:0] copy_select;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy_select
      assign copy_select[c*GROUPS*4 +: GROUPS*4] = {1'b0, ~select_low_s3[c][(l-1)*SELECTS +: SELECTS]};
    end

    rtu_byte_shifter #(
      .IN_BYTES  (LANE_BYTES),
      .OUT_BYTES (CHUNK_BYTES),
      .GROUPS    (GROUPS),
      .COPIES    (COPIES)
    ) u_shifter (
      .data_in      (lane[l]),
      .shift_select (copy_select),
      .data_out     (placed[l])
    );
  end

  // sync and timestamp packets
  logic [8*SYNC_BYTES-1:0]      sync_packet;
  logic [8*TIMESTAMP_BYTES-1:0] stamp_packet;
  logic [CHUNK_BITS-1:0]        head;

  assign sync_packet  = {~sync_address_low, ~sync_pc_low, HDR_SYNC};
  assign stamp_packet = {stamp_value, HDR_TIMESTAMP};

  always_comb begin
    case ({sync_s3, stamp_s3})
      2'b00:   head = '0;
      2'b01:   head = CHUNK_BITS'(stamp_packet);
      2'b10:   head = CHUNK_BITS'(sync_packet);
      default: head = CHUNK_BITS'({stamp_packet, sync_packet});
    endcase
  end

  // overflow packet after the last lane taken
  logic [CHUNK_BITS-1:0] overflow_packet;

  always_comb begin
    overflow_packet = '0;
    for (int b = 0; b < CHUNK_BYTES - 1; b++) begin
      if (overflow_s3 && overflow_offset_s3 == 6'(b)) begin
        overflow_packet[8*b +: 8]     = HDR_OVERFLOW;
        overflow_packet[8*(b+1) +: 8] = {4'd0, overflow_count_s3};
      end
    end
  end

  logic [CHUNK_BITS-1:0] chunk;

  assign chunk = head | placed[0] | placed[1] | placed[2] | placed[3] | overflow_packet;

  // ================================================================
  // Registers at the end of S3
  // ================================================================

  // Chunk data is held inverted, loaded while chunks arrive and once
  // more to clear it. It has no reset: it loads during reset too, and
  // from the second cycle of a reset the S3 selects are clear and the
  // chunk is zero. Bit 1 is 0 in every header that can open a chunk,
  // so it has no register.
  logic                  chunk_clock;
  logic                  chunk_loaded;
  logic [CHUNK_BITS-1:2] chunk_upper_low;
  logic                  chunk_zero_low;

  rtu_clock_gate u_chunk_gate (
    .clk       (clk),
    .enable    ((chunk_len_s3 != 6'd0) | chunk_loaded | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_upper_low <= ~chunk[CHUNK_BITS-1:2];
    chunk_zero_low  <= ~chunk[0];
  end

  assign chunk_data = {~chunk_upper_low, 1'b0, ~chunk_zero_low};

  // Checks start once rst_n has been low for four cycles in a row,
  // since a random power-up state can pulse it low for fewer. These
  // two-state variables start at 0 in simulation and are not built.
  bit [3:0] reset_history;
  bit       checking;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], ~rst_n};
    checking      <= checking | (reset_history == 4'hF);
  end

  // constant bits that have no register
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (chunk[1] == 1'b0)
        else $error("rtu_chunk: bit 1 of a chunk is set");
      for (int l = 0; l < LANES; l++)
        assert (!lane_take[l] || lane_bytes[l*LANE_BITS +: 2] == PKT_INSTRUCTION)
          else $error("rtu_chunk: lane %0d does not open with an instruction packet", l);
    end
  end

  // the sync offset within its line is the residue length
  logic [3:0] sync_line;

  assign sync_offset = {sync_line, chunk_offset[4:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_loaded <= 1'b0;
      chunk_len    <= '0;
      chunk_offset <= '0;
      line_emit    <= 1'b0;
      line_index   <= '0;
      line_last    <= 1'b0;
      line_stop    <= 1'b0;
      ring_start   <= 1'b0;
      ring_mode    <= 1'b0;
      sync_write   <= 1'b0;
      sync_block   <= '0;
      sync_line    <= '0;
      enter_write  <= 1'b0;
      enter_block  <= '0;
      dropped      <= '0;
    end else begin
      chunk_loaded <= chunk_len_s3 != 6'd0;
      chunk_len    <= chunk_len_s3;
      chunk_offset <= chunk_offset_s3;
      line_emit    <= line_emit_s3;
      // Without a line, line_last and line_stop refer to the last line
      // written, before the pointer. S3 decrements it, off the S2 loop.
      line_index   <= line_emit_s3 ? line_index_s3 : line_index_s3 - 9'd1;
      line_last    <= line_last_s3;
      line_stop    <= line_stop_s3;
      ring_start   <= ring_start_s3;
      ring_mode    <= ring_mode_in;
      sync_write   <= sync_s3;
      sync_block   <= sync_block_s3;
      sync_line    <= sync_line_s3;
      enter_write  <= enter_write_s3;
      enter_block  <= enter_block_s3;
      dropped      <= dropped_s3;
    end
  end

endmodule
