// ------------------------------------------------------------------
// rtu_allocator.sv
// Chunk allocation, line pointer and writer control
// ------------------------------------------------------------------

module rtu_allocator
  import rtu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // configuration
  input  logic                           trace_enable,
  input  logic                           trace_mode,
  input  logic                           flush_request,
  input  logic [COMPARATORS-1:0]         cmp_stop,

  // halves that the back still drains
  input  logic [1:0]                     half_ready,

  // batch in S2
  input  logic [LANES-1:0]               lane_valid,
  input  logic [COMPARATORS-1:0]         lane_hit,
  input  logic                           ts_sync,
  input  logic [(LANES+1)*LANES*6-1:0]   prefix_sums,

  // lanes taken from this batch, one-hot 0 to 4
  output logic [LANES:0]                 take_count,

  // chunk
  output logic [LANES-1:0]               lane_take,
  output logic                           base_clear,
  output logic                           sync_place,
  output logic                           ts_place,
  output logic                           overflow,
  output logic [3:0]                     overflow_count,
  output logic [2:0]                     dropped,
  output logic [5:0]                     chunk_len,
  output logic [(LANES-1)*6-1:0]         lane_offset,
  output logic [5:0]                     overflow_offset,

  // placement
  output logic [6:0]                     chunk_offset,
  output logic                           line_emit,
  output logic [8:0]                     line_index,
  output logic                           line_last,
  output logic                           line_stop,
  output logic                           ring_start,
  output logic                           mode_held,
  output logic [4:0]                     sync_block,
  output logic [3:0]                     sync_line,
  output logic                           enter_write,
  output logic [4:0]                     enter_block,

  // status
  output logic [8:0]                     next_line,
  output logic                           writer_active
);

  // ================================================================
  // State
  // ================================================================

  // The residue holds up to two lines, slot 0 at line and slot 1
  // after it. Each slot can carry the end of a half (a jump follows
  // it) and a stop from a flush that has not left yet.
  logic           active;
  logic           mode;
  logic           enable_seen;
  logic           start_pending;
  logic           flush_pending;
  logic [6:0]     residue;
  logic [8:0]     line;
  logic [1:0]     slot_last;
  logic [1:0]     slot_stop;
  logic           synced;
    logic           ts_pending;
  logic           enter_late;       // enter held behind a stop line
  logic [4:0]     enter_late_block;
  logic [LANES:0] taken_previous;   // scenario of this batch
  logic           close_pending;    // stream flush that kept its half
  logic [1:0]     half_counted;     // half left and not yet drained
  logic [2:0]     half_age [2];     // cycles since each half was left

  // ================================================================
  // Requests
  // ================================================================

  logic start_now;
  logic restart;
  logic live;
  logic disable_now;
  logic traced;
  logic mode_now;
  logic stop_now;
  logic flush;
  logic stopping;
  logic closing;
  logic deferring;

  // A start waits for an empty window, so the last line of the
  // previous trace never shares a cycle with it. A stream trace after
  // a stream trace goes on at the next line, any other start at 0.
  assign start_now   = start_pending & ~active & (residue == 7'd0);
  assign restart     = start_now & (trace_mode | mode);
  assign live        = active | start_now;
  assign disable_now = active & ~trace_enable;
  assign traced      = live & ~disable_now;
  assign mode_now    = start_now ? trace_mode : mode;

  // The back reports a half drained some cycles after the close that
  // made it ready, so a half counts as busy from the cycle in which the
  // writer leaves it until a report newer than that cycle says it is
  // drained. The writer's half is taken from the line register without
  // the restart to line 0, because a start cycle has no close pending
  // and its only flush is a stop, which closes at once.
  logic [1:0] half_busy;
  logic       writer_half;
  logic       other_busy;
  logic       close_served;

  for (genvar h = 0; h < 2; h++) begin : g_half_busy
    assign half_busy[h] = half_counted[h] & ((half_age[h] != 3'd0) | half_ready[h]);
  end

  assign writer_half  = line[8];
  assign other_busy   = half_busy[~writer_half];
  assign close_served = close_pending & ~other_busy;

  // Records of the disable cycle are not traced. A stream flush
  // requested while the other half is busy pads the residue but keeps
  // its half, since entering a busy half drops its lines, and the
  // close waits. A stop or disable closes at once, as writing ends.
  assign stop_now  = traced & |(lane_hit & cmp_stop);
  assign flush     = live & (flush_pending | close_served | stop_now | disable_now);
  assign stopping  = stop_now | (disable_now & mode_now);
  assign closing   = flush & ~mode_now & (~other_busy | stop_now | disable_now);
  assign deferring = flush & ~mode_now & ~closing;

    // Chunks go on behind a stop line, but its side-table writes must
  // not reach the ring before the stop. While a stop line is in the
  // window no sync packet is placed, and a block entered is sent once
  // the line has left.
  logic stop_held;

  assign stop_held = |slot_stop;

  logic [LANES-1:0] valid_now;
  logic             ts_wanted;
  logic             chunk_wanted;
  logic             sync_first;
  logic             sync_wanted;

  assign valid_now    = lane_valid & {LANES{traced}};
  assign ts_wanted    = live & (ts_pending | start_now | (ts_sync & ~disable_now));
  assign chunk_wanted = |valid_now | ts_wanted;

  // The first chunk of a trace opens with a sync packet ahead of its
  // lanes. Any other sync packet takes only the room that the lanes
  // leave, and never shares a chunk with an overflow packet.
  assign sync_first  = chunk_wanted & start_now;
  assign sync_wanted = chunk_wanted & ~start_now & ~synced & ~stop_held;

  // ================================================================
  // Candidates
  // ================================================================

    // Candidate (k, t) takes the lanes below k, with an overflow packet
  // behind them when k < 4, and the timestamp
  // when t is 1. The last two take every lane behind a sync packet,
  // without and with the timestamp. Every figure that follows from the
  // choice is computed for each candidate, so the loop is a compare, a
  // priority and a select.
  localparam int PLAIN      = 2 * (LANES + 1);
  localparam int CANDIDATES = PLAIN + 2;

  logic [5:0] lanes_below [LANES+1];
  logic [5:0] first_bytes;

  assign lanes_below[0] = 6'd0;
  assign first_bytes    = sync_first ? 6'(SYNC_BYTES) : 6'd0;

  for (genvar k = 1; k <= LANES; k++) begin : g_below
    always_comb begin
      lanes_below[k] = '0;
      for (int j = 0; j <= LANES; j++)
        lanes_below[k] = lanes_below[k] | ({6{taken_previous[j]}} & prefix_sums[(j*LANES + k-1)*6 +: 6]);
      lanes_below[k] = lanes_below[k] & {6{traced}};
    end
  end

    // room after the sync packet of a start, flush cycles included;
  // at least 32, as the residue never exceeds 64
  logic [6:0] room;
  logic [6:0] room_left;

  assign room      = (residue > 7'd48) ? 7'd96 - residue : 7'd48;
  assign room_left = room - 7'(first_bytes);

  logic [CANDIDATES-1:0] fit;
  logic [6:0]            length_of [CANDIDATES];
  logic [7:0]            window_of [CANDIDATES];

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    localparam int K     = c < PLAIN ? c / 2 : LANES;
    localparam int STAMP = c % 2 == 1 ? TIMESTAMP_BYTES : 0;
    localparam int SYNC  = c < PLAIN ? 0 : SYNC_BYTES;

    logic       packet;
    logic [6:0] fixed;
    logic [7:0] limit;

        assign packet       = c < PLAIN && K < LANES;
    assign fixed        = (packet ? 7'(OVERFLOW_BYTES) : 7'd0) + 7'(STAMP + SYNC);
    assign limit        = 8'(room_left) - 8'(fixed);
    assign fit[c]       = ~limit[7] & (8'(lanes_below[K]) <= limit);
    assign length_of[c] = 7'(lanes_below[K]) + 7'(first_bytes) + fixed;
    assign window_of[c] = 8'(residue) + 8'(length_of[c]);
  end

  // lanes taken: all when all fit, else the most that leave room for
  // the overflow packet; then a waiting sync packet when it fits behind
  // all of them, and the timestamp when it fits behind the rest
  logic [LANES:0]        decision;
  logic                  sync_lead;
  logic                  stamp;
  logic                  stamp_plain;
  logic [CANDIDATES-1:0] choice;

  always_comb begin
    decision = '0;
    if (fit[2*LANES])
      decision[LANES] = 1'b1;
    else if (fit[6])
      decision[3] = 1'b1;
    else if (fit[4])
      decision[2] = 1'b1;
    else if (fit[2])
      decision[1] = 1'b1;
    else
      decision[0] = 1'b1;
  end

  // A sync candidate that fits implies that every lane fits, so it
  // needs no term of the lane decision.
  assign sync_lead = sync_wanted & fit[PLAIN];

  always_comb begin
    stamp_plain = 1'b0;
    for (int k = 0; k <= LANES; k++)
      stamp_plain = stamp_plain | (decision[k] & fit[2*k + 1]);
  end

  assign stamp = ts_wanted & (sync_lead ? fit[PLAIN + 1] : stamp_plain);

  for (genvar c = 0; c < PLAIN; c++) begin : g_choice
    assign choice[c] = ~sync_lead & decision[c/2] & (c % 2 == 1 ? stamp : ~stamp);
  end

  assign choice[PLAIN]     = sync_lead & ~stamp;
  assign choice[PLAIN + 1] = sync_lead & stamp;

  assign take_count = traced ? decision : (LANES+1)'(1);

  logic [6:0] length;
  logic [7:0] window;

  always_comb begin
    length = '0;
    window = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      length = length | ({7{choice[c]}} & length_of[c]);
      window = window | ({8{choice[c]}} & window_of[c]);
    end
  end

    // The window holds at most 96 bytes. A flush rounds what is left
  // after the line up to a whole line (0, 32 or 64).
  logic       emit;
  logic       window_empty;
  logic       window_part;
  logic [6:0] residue_next;

  assign emit         = window[6] | window[5];
  assign window_empty = window == 8'd0;
  assign window_part  = window[4:0] != 5'd0;

  // last byte of the window in slot 0, 1 or 2 (window 1 to 32, 33 to
  // 64, 65 to 96)
  logic end_slot0;
  logic end_slot1;
  logic end_slot2;

  assign end_slot2 = window[6] & (window[5] | window_part);
  assign end_slot1 = (window[6] & ~window[5] & ~window_part) | (~window[6] & window[5] & window_part);
  assign end_slot0 = ~window[6] & ((window[5] & ~window_part) | (~window[5] & window_part));

  always_comb begin
    if (flush)
      residue_next = {end_slot2, end_slot1 | (end_slot0 & ~emit), 5'd0};
    else
      residue_next = {window[6] & window[5], window[6] & ~window[5], window[4:0]};
  end

  // ================================================================
  // Chunk contents
  // ================================================================

    logic [LANES-1:0] position_taken;
  logic [LANES-1:0] left_behind;
  logic [2:0]       not_taken;

  always_comb begin
    position_taken = '0;
    for (int k = 0; k <= LANES; k++)
      for (int l = 0; l < LANES; l++)
        if (l < k)
          position_taken[l] = position_taken[l] | decision[k];
  end

  assign lane_take   = valid_now & position_taken;
    assign left_behind = valid_now & ~lane_take;

  always_comb begin
    not_taken = '0;
    for (int l = 0; l < LANES; l++)
      not_taken = not_taken + {2'd0, left_behind[l]};
  end

  assign sync_place     = sync_first | sync_lead;
  assign ts_place       = stamp;
    assign overflow       = ~decision[LANES];
  assign overflow_count = {1'b0, not_taken};
  assign dropped        = not_taken;
  assign chunk_len      = length[5:0];

  // lane and overflow offsets in the chunk, behind the sync and
  // timestamp packets that lead it
  logic [5:0] offset_plain [LANES+1];
  logic [5:0] offset_stamped [LANES+1];
  logic [5:0] offset_synced [LANES+1];
  logic [5:0] offset_both [LANES+1];
  logic [5:0] offset [LANES+1];

  for (genvar k = 0; k <= LANES; k++) begin : g_offset
    assign offset_plain[k]   = lanes_below[k];
    assign offset_stamped[k] = lanes_below[k] + 6'(TIMESTAMP_BYTES);
    assign offset_synced[k]  = lanes_below[k] + 6'(SYNC_BYTES);
    assign offset_both[k]    = lanes_below[k] + 6'(SYNC_BYTES + TIMESTAMP_BYTES);

    always_comb begin
      case ({sync_place, stamp})
        2'b00:   offset[k] = offset_plain[k];
        2'b01:   offset[k] = offset_stamped[k];
        2'b10:   offset[k] = offset_synced[k];
        default: offset[k] = offset_both[k];
      endcase
    end
  end

  // lane 0 is placed by the sync and timestamp flags alone
  for (genvar k = 1; k < LANES; k++) begin : g_lane_offset
    assign lane_offset[6*(k-1) +: 6] = offset[k];
  end

  always_comb begin
    overflow_offset = '0;
    for (int k = 0; k <= LANES; k++)
      overflow_offset = overflow_offset | ({6{decision[k]}} & offset[k]);
  end

  // ================================================================
  // Lines of the window
  // ================================================================

  // Slot k+1 follows slot k, or starts the other half when slot k ends
  // a half. Slot 3 exists only after a flush that ends in slot 2.
  logic [8:0] line0;
  logic [8:0] plus0;
  logic [8:0] jump0;
  logic [8:0] line1;
  logic [8:0] plus1;
  logic [8:0] jump1;
  logic [8:0] line2;
  logic [4:0] plus2_block;
  logic [4:0] jump2_block;

  assign line0 = restart ? 9'd0 : line;
  assign plus0 = line0 + 9'd1;
  assign jump0 = {~line0[8], 8'd0};
  assign line1 = slot_last[0] ? jump0 : plus0;
  assign plus1 = line1 + 9'd1;
  assign jump1 = {~line1[8], 8'd0};
  assign line2 = slot_last[1] ? jump1 : plus1;
  assign plus2_block = 5'((line2 + 9'd1) >> 4);
  assign jump2_block = {~line2[8], 4'd0};

  // write position: the line that the next byte goes to
  logic [8:0] fill_line;
  logic [4:0] fill_block;

  always_comb begin
    if (residue[6])
      fill_line = line2;
    else if (residue[5])
      fill_line = line1;
    else
      fill_line = line0;
  end

  assign fill_block = fill_line[8:4];

  // ================================================================
  // Flush marks
  // ================================================================

    // A flush marks its last line, or the last line written when it
  // adds none. In stream mode the mark ends the half of line0, in which
  // the flush began. Lines that spill past that half's end are left
  // open, so the writer goes on after them, except after a disable,
  // which closes them too. A flush on an empty window is an event of
  // its own.
  logic [2:0] mark_last;
  logic [2:0] mark_stop;
  logic       alone_last;
  logic       alone_stop;

  assign mark_last[0] = closing & end_slot0;
    assign mark_last[1] = closing & end_slot1 & ((line1[8] == line0[8]) | disable_now);
  assign mark_last[2] = closing & end_slot2 & ((line2[8] == line0[8]) | disable_now);
  assign mark_stop[0] = flush & stopping & end_slot0;
  assign mark_stop[1] = flush & stopping & end_slot1;
  assign mark_stop[2] = flush & stopping & end_slot2;
  assign alone_last   = closing & window_empty & (line0[7:0] != 8'd0);
  assign alone_stop   = flush & stopping & window_empty;

  logic last0;

  assign last0 = slot_last[0] | mark_last[0];

  // ================================================================
  // Line pointer and blocks
  // ================================================================

  logic [8:0] line_next;

  always_comb begin
    if (emit)
      line_next = last0 ? jump0 : plus0;
    else if (alone_last)
      line_next = jump0;
    else
      line_next = line0;
  end

  // Write position after the chunk: the line of the window's next byte, or
  // after a flush the slot behind its last line. Each outcome is
  // compared with the block before the choice is known.
  logic same_line0;
  logic same_line1;
  logic same_line2;
  logic same_plus0;
  logic same_jump0;
  logic same_plus1;
  logic same_jump1;
  logic same_plus2;
  logic same_jump2;
  logic fill_same;

  assign same_line0 = line0[8:4] == fill_block;
  assign same_line1 = line1[8:4] == fill_block;
  assign same_line2 = line2[8:4] == fill_block;
  assign same_plus0 = plus0[8:4] == fill_block;
  assign same_jump0 = jump0[8:4] == fill_block;
  assign same_plus1 = plus1[8:4] == fill_block;
  assign same_jump1 = jump1[8:4] == fill_block;
  assign same_plus2 = plus2_block == fill_block;
  assign same_jump2 = jump2_block == fill_block;

  always_comb begin
    if (flush) begin
      if (end_slot2)
        fill_same = mark_last[2] ? same_jump2 : same_plus2;
      else if (end_slot1)
        fill_same = (slot_last[1] | mark_last[1]) ? same_jump1 : same_plus1;
      else if (end_slot0)
        fill_same = last0 ? same_jump0 : same_plus0;
      else
        fill_same = alone_last ? same_jump0 : same_line0;
        end else begin
      if (window[6] & window[5])
        fill_same = same_plus2;
      else if (window[6])
        fill_same = same_line2;
      else if (window[5])
        fill_same = same_line1;
      else
        fill_same = same_line0;
    end
  end

  // A block start line that gets its first byte enters a new block,
  // unless the byte is the sync packet of that block. At the write
  // position that is every chunk without a sync packet, since a chunk
  // is never empty; past it, every line that the window reaches.
  logic block_start;
  logic enter0;
  logic enter1;
  logic enter2;

  assign block_start = (residue[4:0] == 5'd0) & (fill_line[3:0] == 4'd0);
  assign enter0      = block_start & chunk_wanted & ~sync_place;
  assign enter1      = ~residue[6] & ~residue[5] & (window > 8'd32) & (line1[3:0] == 4'd0);
  assign enter2      = ~residue[6] & (window > 8'd64) & (line2[3:0] == 4'd0);

  // At most one of them, as the window spans one block start. The
  // write position's block start is known from registers, which keeps
  // the late sync decision out of the block select.
    logic       enter_now;
  logic [4:0] enter_block_now;

  assign enter_now = enter0 | enter1 | enter2;

  always_comb begin
    if (block_start)
      enter_block_now = fill_block;
    else if (enter1)
      enter_block_now = line1[8:4];
    else
      enter_block_now = line2[8:4];
  end

  // A block entered while a stop line waits is sent after that line.
  assign enter_write = ~stop_held & (enter_now | enter_late);
  assign enter_block = enter_late ? enter_late_block : enter_block_now;

  assign sync_block = fill_block;
  assign sync_line  = fill_line[3:0];

  // ================================================================
  // Outputs
  // ================================================================

  assign base_clear    = ~traced;
  assign chunk_offset  = residue;
  assign line_emit     = emit;
  assign line_index    = line0;
  assign line_last     = ~mode_now & (emit ? (last0 | (line0[7:0] == 8'hFF)) : alone_last);
  assign line_stop     = emit ? (slot_stop[0] | mark_stop[0]) : alone_stop;
  assign ring_start    = start_now;
  assign mode_held     = mode;
  assign next_line     = line;
  assign writer_active = active;

  // ================================================================
  // Registers
  // ================================================================

    logic [1:0] slot_last_next;
  logic [1:0] slot_stop_next;
  logic [1:0] half_left;
  logic       close_kept;

  assign slot_last_next[0] = emit ? (slot_last[1] | mark_last[1]) : last0;
  assign slot_last_next[1] = mark_last[2];
  assign slot_stop_next[0] = emit ? (slot_stop[1] | mark_stop[1]) : (slot_stop[0] | mark_stop[0]);
  assign slot_stop_next[1] = mark_stop[2];

  // the writer leaves a half with its last line, the close of a
  // stream half
  for (genvar h = 0; h < 2; h++) begin : g_half_left
    assign half_left[h] = line_last & (line0[8] == 1'(h));
  end

  // A kept half waits for its close while it holds written lines. A
  // leave after line 255 or a start ends the wait.
  assign close_kept = deferring & ~(window_empty & (line0[7:0] == 8'd0));

  

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      mode           <= 1'b0;
      enable_seen    <= 1'b0;
      start_pending  <= 1'b0;
      flush_pending  <= 1'b0;
      residue        <= '0;
      line           <= '0;
      slot_last      <= '0;
      slot_stop      <= '0;
      synced         <= 1'b0;
            ts_pending     <= 1'b0;
      enter_late     <= 1'b0;
      taken_previous <= (LANES+1)'(1);
      close_pending  <= 1'b0;
      half_counted   <= '0;
      half_age[0]    <= '0;
      half_age[1]    <= '0;
    end else begin
      active         <= traced;
      mode           <= mode_now;
      enable_seen    <= trace_enable;
      start_pending  <= trace_enable & ~start_now & (start_pending | ~enable_seen);
      flush_pending  <= traced & (flush_request | (flush_pending & ~flush));
      residue        <= residue_next;
      line           <= line_next;
      slot_last      <= slot_last_next;
      slot_stop      <= slot_stop_next;
      synced         <= fill_same & ((synced & ~start_now) | sync_place);
            ts_pending     <= traced & ((ts_wanted & ~stamp) | overflow);
      enter_late     <= stop_held & (enter_now | enter_late);
      taken_previous <= take_count;
      close_pending  <= traced & ~start_now & ~line_last & (close_kept | (close_pending & ~closing));
      half_counted   <= half_left | half_busy;
      half_age[0]    <= {half_age[0][1:0], half_left[0]};
      half_age[1]    <= {half_age[1][1:0], half_left[1]};
    end
  end

    always_ff @(posedge clk) begin
    if (stop_held && enter_now && !enter_late)
      enter_late_block <= enter_block_now;
  end

  // Checks start once rst_n has been low for four cycles in a row,
  // since a random power-up state can pulse it low for fewer. These
  // two-state variables start at 0 in simulation and are not built.
  bit [3:0] reset_history;
  bit       checking;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], ~rst_n};
    checking      <= checking | (reset_history == 4'hF);
  end

    // window bound, marks only on lines that the residue holds, and no
  // side-table write behind a stop line
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
            assert (residue <= 7'd64)
        else $error("rtu_allocator: residue %0d out of range", residue);
      assert (!slot_last[1] && !slot_stop[1] || residue > 7'd32)
        else $error("rtu_allocator: slot 1 marked with residue %0d", residue);
      assert (!slot_last[0] && !slot_stop[0] || residue != 7'd0)
        else $error("rtu_allocator: slot 0 marked with an empty residue");
      assert (!synced || start_now || residue[4:0] != 5'd0 || fill_line[3:0] != 4'd0)
        else $error("rtu_allocator: block of line %0d synced before its first byte", fill_line);
            assert (!stop_held || (!sync_place && !enter_write))
        else $error("rtu_allocator: side-table write behind a stop line");
      assert (!(enter_late && enter_now && !stop_held))
        else $error("rtu_allocator: held enter meets a new one");
    end
  end

  // chunk and window bounds, and the sync packet behind the records
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (length <= 7'(CHUNK_BYTES))
        else $error("rtu_allocator: chunk of %0d bytes", length);
            assert (residue_next <= 7'd64)
        else $error("rtu_allocator: residue %0d after the cycle", residue_next);
      assert ((length != 7'd0) == chunk_wanted)
        else $error("rtu_allocator: chunk of %0d bytes against chunk_wanted %0b", length, chunk_wanted);
      assert (!(sync_place && overflow && !start_now))
        else $error("rtu_allocator: sync packet placed with an overflow packet");
      assert ($onehot0({enter0, enter1, enter2}))
        else $error("rtu_allocator: two blocks entered in one cycle");
      assert (!close_pending || !mode)
        else $error("rtu_allocator: close pending in circular mode");
    end
  end

endmodule
