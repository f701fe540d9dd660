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
  output logic [2:0]                     dropped,
  output logic [5:0]                     chunk_len,
  output logic [(LANES-1)*6-1:0]         lane_offset,
  output logic [5:0]                     overflow_offset,

  // placement
  output logic [5:0]                     chunk_offset,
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
  output logic                           writer_active,
  output logic                           stopped
);

  // ================================================================
  // State
  // ================================================================

  logic           active;
  logic           mode;
  logic           stopped_state;
  logic           enable_seen;
  logic           start_pending;
  logic           flush_pending;
  logic [5:0]     residue;
  logic [8:0]     line;
  logic           close_pending;
  logic           stop_pending;
  logic           synced;
  logic           ts_pending;
  logic [LANES:0] taken_previous;   // scenario of this batch

  // ================================================================
  // Requests
  // ================================================================

  logic start_now;
  logic live;
  logic disable_now;
  logic mode_now;
  logic stop_now;
  logic flush;
  logic stopping;
  logic closing;

  // A start waits for an empty window, so the last line of the
  // previous trace never shares a cycle with it.
  assign start_now   = start_pending & ~active & (residue == 6'd0);
  assign live        = active | start_now;
  assign disable_now = active & ~trace_enable;
  assign mode_now    = start_now ? trace_mode : mode;

  // records of the disable cycle are not traced
  assign stop_now = live & ~disable_now & |(lane_hit & cmp_stop);
  assign flush    = live & (flush_pending | stop_now | disable_now);
  assign stopping = stop_now | (disable_now & mode_now);
  assign closing  = flush & ~mode_now;

  logic [LANES-1:0] valid_now;
  logic             ts_now;
  logic             need_sync;

  assign valid_now = lane_valid & {LANES{live & ~disable_now}};
  assign ts_now    = live & (ts_pending | start_now | (ts_sync & ~disable_now));
  assign need_sync = (|valid_now | ts_now) & (~synced | start_now);

  // ================================================================
  // Candidates
  // ================================================================

  // Candidate (k, t) takes the lanes below k, with an overflow packet
  // behind them when k < 4, and the timestamp when t is 1. Every
  // figure that follows from the choice is computed for each
  // candidate, so the loop is a compare, a priority and a select.
  localparam int CANDIDATES = 2 * (LANES + 1);

  logic       traced;
  logic [5:0] lanes_below [LANES+1];
  logic [5:0] sync_bytes;

  assign traced         = live & ~disable_now;
  assign lanes_below[0] = 6'd0;
  assign sync_bytes     = need_sync ? 6'(SYNC_BYTES) : 6'd0;

  for (genvar k = 1; k <= LANES; k++) begin : g_below
    always_comb begin
      lanes_below[k] = '0;
      for (int j = 0; j <= LANES; j++)
        lanes_below[k] = lanes_below[k] | ({6{taken_previous[j]}} & prefix_sums[(j*LANES + k-1)*6 +: 6]);
      lanes_below[k] = lanes_below[k] & {6{traced}};
    end
  end

  // room after the sync packet; a flush may fill the window to 64
  logic [6:0] room;
  logic [6:0] room_left;

  always_comb begin
    if (flush)
      room = (residue <= 6'd16) ? 7'd48 : 7'd64 - 7'(residue);
    else
      room = (residue <= 6'd32) ? 7'd48 : 7'd80 - 7'(residue);
  end

  assign room_left = room - 7'(sync_bytes);

  logic [CANDIDATES-1:0] fit;
  logic [6:0]            length_of [CANDIDATES];
  logic [7:0]            window_of [CANDIDATES];

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
    localparam int K     = c / 2;
    localparam int FIXED = (K < LANES ? OVERFLOW_BYTES : 0) + (c % 2 == 1 ? TIMESTAMP_BYTES : 0);

    logic [7:0] limit;

    assign limit        = 8'(room_left) - 8'(FIXED);
    assign fit[c]       = ~limit[7] & (8'(lanes_below[K]) <= limit);
    assign length_of[c] = 7'(lanes_below[K]) + 7'(sync_bytes) + 7'(FIXED);
    assign window_of[c] = 8'(residue) + 8'(length_of[c]);
  end

  // lanes taken: all when all fit, else the most that leave room for
  // the overflow packet; the timestamp when it fits behind them
  logic [LANES:0]        decision;
  logic                  stamp;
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

  always_comb begin
    stamp = 1'b0;
    for (int k = 0; k <= LANES; k++)
      stamp = stamp | (decision[k] & fit[2*k + 1]);
    stamp = stamp & ts_now;
  end

  for (genvar c = 0; c < CANDIDATES; c++) begin : g_choice
    assign choice[c] = decision[c/2] & (c % 2 == 1 ? stamp : ~stamp);
  end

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

  // a flush pads the window to one or two whole lines
  logic       two_lines;
  logic       emit;
  logic [5:0] residue_next;
  logic       end_nonzero;
  logic       end_above_32;
  logic       end_above_64;

  assign two_lines    = flush & (window > 8'd32);
  assign emit         = flush | (window >= 8'd32);
  assign residue_next = flush ? {two_lines, 5'd0} : {window[6], window[4:0]};
  assign end_nonzero  = flush | (window != 8'd0);
  assign end_above_32 = flush ? two_lines : (window > 8'd32);
  assign end_above_64 = ~flush & (window > 8'd64);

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

  assign left_behind = valid_now & ~position_taken;

  always_comb begin
    not_taken = '0;
    for (int l = 0; l < LANES; l++)
      not_taken = not_taken + {2'd0, left_behind[l]};
  end

  assign lane_take  = valid_now & position_taken;
  assign sync_place = live & need_sync;
  assign ts_place   = stamp;
  assign overflow   = ~decision[LANES];
  assign dropped    = overflow ? not_taken : 3'd0;
  assign chunk_len  = length[5:0];

  // lane and overflow offsets in the chunk
  logic [5:0] offset_plain [LANES];
  logic [5:0] offset_stamped [LANES];
  logic [5:0] offset [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_offset
    assign offset_plain[k]   = sync_bytes + lanes_below[k];
    assign offset_stamped[k] = offset_plain[k] + 6'(TIMESTAMP_BYTES);
    assign offset[k]         = stamp ? offset_stamped[k] : offset_plain[k];
  end

  // lane 0 is placed by the sync and timestamp flags alone
  for (genvar k = 1; k < LANES; k++) begin : g_lane_offset
    assign lane_offset[6*(k-1) +: 6] = offset[k];
  end

  always_comb begin
    overflow_offset = '0;
    for (int k = 0; k < LANES; k++)
      overflow_offset = overflow_offset | ({6{decision[k]}} & offset[k]);
  end

  // ================================================================
  // Lines and blocks
  // ================================================================

  // lines of the window: line, then second, then second_plus
  logic [8:0] line_plus;
  logic [8:0] line_jump;
  logic [8:0] second;
  logic [8:0] second_plus;
  logic [4:0] second_jump_block;
  logic       close_first;
  logic [8:0] after_first;

  assign line_plus   = line + 9'd1;
  assign line_jump   = {~line[8], 8'd0};
  assign second      = close_pending ? line_jump : line_plus;
  assign second_plus = second + 9'd1;
  assign second_jump_block = {~second[8], 4'd0};
  assign close_first = close_pending | (closing & ~two_lines);
  assign after_first = close_first ? line_jump : line_plus;

  // write position before the chunk, and whether the chunk leaves its
  // block; each outcome is compared before the choice is known
  logic [8:0] fill_line;
  logic [4:0] fill_block;
  logic       same_line;
  logic       same_line_plus;
  logic       same_line_jump;
  logic       same_second;
  logic       same_second_plus;
  logic       same_second_jump;
  logic       fill_same;

  assign fill_line        = residue[5] ? second : line;
  assign fill_block       = fill_line[8:4];
  assign same_line        = line[8:4] == fill_block;
  assign same_line_plus   = line_plus[8:4] == fill_block;
  assign same_line_jump   = line_jump[8:4] == fill_block;
  assign same_second      = second[8:4] == fill_block;
  assign same_second_plus = second_plus[8:4] == fill_block;
  assign same_second_jump = second_jump_block == fill_block;

  always_comb begin
    if (flush && two_lines)
      fill_same = closing ? same_second_jump : same_second_plus;
    else if (flush)
      fill_same = close_first ? same_line_jump : same_line_plus;
    else if (window[6])
      fill_same = same_second_plus;
    else if (window[5])
      fill_same = same_second;
    else
      fill_same = same_line;
  end

  // A block start line that gets its first byte enters a new block,
  // unless the byte is the sync packet of that block.
  logic enter_line;
  logic enter_second;
  logic enter_second_plus;

  assign enter_line        = (residue == 6'd0) & end_nonzero & (line[3:0] == 4'd0) & ~sync_place;
  assign enter_second      = (residue <= 6'd32) & end_above_32 & (second[3:0] == 4'd0)
                           & ~(sync_place & residue[5]);
  assign enter_second_plus = end_above_64 & (second_plus[3:0] == 4'd0);

  assign enter_write = enter_line | enter_second | enter_second_plus;

  always_comb begin
    if (enter_line)
      enter_block = line[8:4];
    else if (enter_second)
      enter_block = second[8:4];
    else
      enter_block = second_plus[8:4];
  end

  assign sync_block  = fill_block;
  assign sync_line   = fill_line[3:0];

  // ================================================================
  // Outputs
  // ================================================================

  assign base_clear   = ~(live & ~stopping & ~disable_now);
  assign chunk_offset = residue;
  assign line_emit    = emit;
  assign line_index   = line;
  assign line_last    = emit & ~mode_now & ((line[7:0] == 8'hFF) | close_first);
  assign line_stop    = emit & (stop_pending | (stopping & ~two_lines));
  assign ring_start   = start_now;
  assign mode_held    = mode;

  assign next_line     = line;
  assign writer_active = active;
  assign stopped       = stopped_state;

  // ================================================================
  // Registers
  // ================================================================

  logic active_next;

  assign active_next = live & ~stopping & ~disable_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      mode           <= 1'b0;
      stopped_state  <= 1'b0;
      enable_seen    <= 1'b0;
      start_pending  <= 1'b0;
      flush_pending  <= 1'b0;
      residue        <= '0;
      line           <= '0;
      close_pending  <= 1'b0;
      stop_pending   <= 1'b0;
      synced         <= 1'b0;
      ts_pending     <= 1'b0;
      taken_previous <= (LANES+1)'(1);
    end else begin
      active         <= active_next;
      mode           <= mode_now;
      stopped_state  <= ~start_now & (stopped_state | line_stop);
      enable_seen    <= trace_enable;
      start_pending  <= trace_enable & ~start_now & (start_pending | ~enable_seen);
      flush_pending  <= active_next & (flush_request | (flush_pending & ~flush));
      residue        <= residue_next;
      line           <= emit ? after_first : line;
      close_pending  <= closing & two_lines;
      stop_pending   <= stopping & two_lines;
      synced         <= fill_same & ((synced & ~start_now) | sync_place);
      ts_pending     <= active_next & ((ts_now & ~stamp) | overflow);
      taken_previous <= take_count;
    end
  end

  // window bound
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (residue <= 6'd48)
        else $error("rtu_allocator: residue %0d above 48", residue);
  end

endmodule
