// ------------------------------------------------------------------
// rtu_drain.sv
// Ready blocks, burst offers and drain beats
// ------------------------------------------------------------------

module rtu_drain
  import rtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // trace start, S4
  input  logic                      ring_start,
  input  logic                      ring_mode,

  // ring writes that went ahead: halves in S4, lines in S5
  input  logic [1:0]                half_write,
  input  logic                      write_valid,
  input  logic [8:0]                write_line,
  input  logic                      write_close,

  input  logic [47:0]               ts_value,

  // side table
  output logic [4:0]                table_block,
  input  logic                      table_valid,
  input  logic [8:0]                table_offset,

  // ring read
  output logic                      read_en,
  output logic [8:0]                read_line,
  input  logic [LINE_BYTES*8-1:0]   read_data,

  // drain port
  output logic [LINE_BYTES*8-1:0]   drain_data,
  output logic                      drain_valid,
  output logic                      drain_last,
  output logic [4:0]                drain_lines,
  input  logic                      drain_grant,

  // halves still to drain, to the allocator
  output logic [1:0]                half_ready,

  // status
  output logic [5:0]                blocks_ready,
  output logic [31:0]               lost_lines
);

  localparam int HALF_BLOCKS = BLOCKS / 2;

  function automatic logic [4:0] lowest_set(input logic [BLOCKS-1:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic [1:0] group_low [8];
    logic [4:0] index;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[4*g +: 4];
      group_low[g] = bits[4*g] ? 2'd0 : bits[4*g+1] ? 2'd1 : bits[4*g+2] ? 2'd2 : 2'd3;
    end
    for (int g = 0; g < 8; g++)
      group_first[g] = group_any[g] && (group_any & 8'((1 << g) - 1)) == 8'd0;
    index = '0;
    for (int g = 0; g < 8; g++)
      index = index | ({5{group_first[g]}} & {3'(g), group_low[g]});
    return index;
  endfunction

  function automatic logic several_set(input logic [BLOCKS-1:0] bits);
    logic [BLOCKS-1:0] any;
    logic [BLOCKS-1:0] many;
    any  = bits;
    many = '0;
    for (int width = BLOCKS / 2; width >= 1; width = width / 2)
      for (int i = 0; i < width; i++) begin
        many[i] = many[2*i] | many[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i]  = any[2*i] | any[2*i+1];
      end
    return many[0];
  endfunction

  function automatic logic [5:0] count_set(input logic [BLOCKS-1:0] bits);
    logic [1:0] sum2 [16];
    logic [2:0] sum4 [8];
    logic [3:0] sum8 [4];
    logic [4:0] sum16 [2];
    for (int i = 0; i < 16; i++)
      sum2[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    for (int i = 0; i < 8; i++)
      sum4[i] = 3'(sum2[2*i]) + 3'(sum2[2*i+1]);
    for (int i = 0; i < 4; i++)
      sum8[i] = 4'(sum4[2*i]) + 4'(sum4[2*i+1]);
    for (int i = 0; i < 2; i++)
      sum16[i] = 5'(sum8[2*i]) + 5'(sum8[2*i+1]);
    return 6'(sum16[0]) + 6'(sum16[1]);
  endfunction

  // ----------------------------------------------------------------
  // writer, one cycle behind S4
  // ----------------------------------------------------------------

  // A half that the writer writes, enters or marks drops its ready
  // blocks at once, so that no later read meets a write there and no
  // header shows a side-table entry of newer data. A start drops both
  // halves unless it is a stream start after a stream trace.
  logic              mode_circular;
  logic              start_drop;
  logic [1:0]        half_drop;
  logic [1:0]        half_drop_before;
  logic [BLOCKS-1:0] drop_mask;

  assign start_drop = ring_start & (ring_mode | mode_circular);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_circular    <= 1'b0;
      half_drop        <= '0;
      half_drop_before <= '0;
    end else begin
      if (ring_start)
        mode_circular  <= ring_mode;
      half_drop        <= half_write | {2{start_drop}};
      half_drop_before <= half_drop;
    end
  end

  assign drop_mask = {{HALF_BLOCKS{half_drop[1]}}, {HALF_BLOCKS{half_drop[0]}}};

  // ----------------------------------------------------------------
  // written range and its close
  // ----------------------------------------------------------------

  logic              range_open;
  logic [4:0]        range_first;
  logic              range_wrapped;
  logic [4:0]        line_block;
  logic              range_begin;
  logic              wrap_hit;
  logic              close;
  logic              close_wrapped;
  logic [4:0]        close_first;

  // Every trace ends with a close, which clears the wrapped state, so a
  // start finds no open range and the first line of a trace begins
  // one. A close without a line ends the open range at the last line
  // written, and does nothing when no range is open.
  assign line_block    = write_line[8:4];
  assign range_begin   = write_valid & ~range_open;
  assign wrap_hit      = write_valid & ~range_begin & (write_line == 9'd0);
  assign close         = write_close & (write_valid | range_open);
  assign close_wrapped = ~range_begin & (range_wrapped | wrap_hit);

  // A circular range that has not wrapped starts at block 0, a stream
  // range at the first block written in its half.
  always_comb begin
    if (close_wrapped)
      close_first = line_block + 5'd1;
    else if (mode_circular)
      close_first = 5'd0;
    else if (range_begin)
      close_first = line_block;
    else
      close_first = range_first;
  end

  always_ff @(posedge clk) begin
    if (range_begin)
      range_first <= line_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_open    <= 1'b0;
      range_wrapped <= 1'b0;
    end else if (close) begin
      range_open    <= 1'b0;
      range_wrapped <= 1'b0;
    end else if (range_begin) begin
      range_open    <= 1'b1;
    end else if (wrap_hit) begin
      range_wrapped <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // ready blocks
  // ----------------------------------------------------------------

  logic [BLOCKS-1:0] ready;
  logic [BLOCKS-1:0] ready_left;
  logic [BLOCKS-1:0] ready_kept;
  logic              ready_none;
  logic [BLOCKS-1:0] load_mask;
  logic [4:0]        pointer;

  // last block of each half's range, which can hold fewer lines
  logic [1:0]        part_valid;
  logic [3:0]        part_block [2];
  logic [3:0]        part_last [2];

  logic [4:0]        cand_block;
  logic              cand_valid;
  logic              offer_load;

  // A closed range joins the ready blocks a cycle after its close. A
  // drop in that cycle still takes it.
  logic              range_added;
  logic              range_added_all;
  logic [4:0]        range_added_first;
  logic [4:0]        range_added_last;
  logic [BLOCKS-1:0] from_first;
  logic [BLOCKS-1:0] to_last;
  logic [BLOCKS-1:0] range_added_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      range_added <= 1'b0;
    else
      range_added <= close;
  end

  always_ff @(posedge clk) begin
    range_added_all   <= close_wrapped;
    range_added_first <= close_first;
    range_added_last  <= line_block;
  end

  assign from_first = {BLOCKS{1'b1}} << range_added_first;
  assign to_last    = {BLOCKS{1'b1}} >> (5'd31 - range_added_last);

  always_comb begin
    if (!range_added)
      range_added_mask = '0;
    else if (range_added_all)
      range_added_mask = '1;
    else if (range_added_first <= range_added_last)
      range_added_mask = from_first & to_last;
    else
      range_added_mask = from_first | to_last;
  end

  assign load_mask  = offer_load ? BLOCKS'(1) << cand_block : '0;
  assign ready_left = ready & ~drop_mask;
  assign ready_kept = ready_left & ~load_mask;

  // A loaded candidate is always among the blocks left, so a single
  // block left is the one that goes on offer.
  assign ready_none = (ready_left == '0) | (offer_load & ~several_set(ready_left));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready   <= '0;
      pointer <= '0;
    end else begin
      ready <= ready_kept | (range_added_mask & ~drop_mask);
      if (range_added && ready_none)
        pointer <= range_added_first;
      else if (offer_load)
        pointer <= cand_block + 5'd1;
      else if (half_drop[pointer[4]])
        pointer <= {~pointer[4], 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (close && write_line[8] == 1'(h))
          part_valid[h] <= 1'b1;
        else if (half_drop[h] || (offer_load && cand_block == {1'(h), part_block[h]}))
          part_valid[h] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (close && write_line[8] == 1'(h)) begin
        part_block[h] <= write_line[7:4];
        part_last[h]  <= write_line[3:0];
      end
    end
  end

  // next block in drain order, the first ready one from the pointer on
  logic [BLOCKS-1:0] from_pointer;
  logic [BLOCKS-1:0] ready_ahead;

  assign from_pointer = {BLOCKS{1'b1}} << pointer;
  assign ready_ahead = ready & from_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cand_valid <= 1'b0;
    else
      cand_valid <= ready != '0;
  end

  always_ff @(posedge clk) begin
    cand_block <= (ready_ahead != '0) ? lowest_set(ready_ahead) : lowest_set(ready);
  end

  // ----------------------------------------------------------------
  // offer
  // ----------------------------------------------------------------

  logic [4:0] offer_lines;
  logic [4:0] offer_block;
  logic       offer_valid;
  logic       offer_sync_valid;
  logic [8:0] offer_sync_offset;
  logic       offer_abort;
  logic       cand_half;
  logic       cand_partial;
  logic [4:0] cand_lines;
  logic       header_grant;

  assign cand_half    = cand_block[4];
  assign cand_partial = part_valid[cand_half] && part_block[cand_half] == cand_block[3:0];
  assign cand_lines   = cand_partial ? 5'(part_last[cand_half]) + 5'd1 : 5'd16;
  assign offer_valid  = offer_lines != '0;
  // The candidate was found a cycle ago, so a drop in that cycle or in
  // this one can have taken it.
  assign offer_load   = ~offer_valid & cand_valid & ~half_drop[cand_half] & ~half_drop_before[cand_half];
  assign table_block  = cand_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_lines <= '0;
      offer_block <= '0;
      offer_abort <= 1'b0;
    end else if (offer_load) begin
      offer_lines <= cand_lines;
      offer_block <= cand_block;
      offer_abort <= 1'b0;
    end else if (header_grant) begin
      offer_lines <= '0;
    end else begin
      offer_abort <= offer_abort | half_drop[offer_block[4]];
    end
  end

  // An entry left invalid holds no defined offset.
  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_sync_valid  <= table_valid;
      offer_sync_offset <= table_valid ? table_offset : '0;
    end
  end

  assign drain_lines = offer_lines;

  // ----------------------------------------------------------------
  // burst
  // ----------------------------------------------------------------

  logic        burst_idle;
  logic [4:0]  burst_left;
  logic [3:0]  burst_line;
  logic [4:0]  burst_block;
  logic [4:0]  burst_lines;
  logic        burst_circular;
  logic        burst_sync_valid;
  logic [8:0]  burst_sync_offset;
  logic [47:0] burst_ts;
  logic [15:0] burst_lost;
  logic        burst_abort;
  logic        line_grant;

  assign header_grant = drain_grant & burst_idle;
  assign line_grant   = drain_grant & ~burst_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_idle  <= 1'b1;
      burst_left  <= '0;
      burst_abort <= 1'b0;
    end else if (header_grant) begin
      burst_idle  <= 1'b0;
      burst_left  <= offer_lines;
      burst_abort <= offer_abort | half_drop[offer_block[4]];
    end else begin
      if (line_grant) begin
        burst_idle <= burst_left == 5'd1;
        burst_left <= burst_left - 5'd1;
      end
      burst_abort  <= burst_abort | half_drop[burst_block[4]];
    end
  end

  // The burst fields follow the offer while no burst runs, so the
  // first grant, which arrives late in the cycle, drives few loads.
  // The header beat reads them two cycles after that grant.
  always_ff @(posedge clk) begin
    if (burst_idle) begin
      burst_line        <= '0;
      burst_block       <= offer_block;
      burst_lines       <= offer_lines;
      burst_circular    <= mode_circular;
      burst_sync_valid  <= offer_sync_valid;
      burst_sync_offset <= offer_sync_offset;
      burst_ts          <= ts_value;
    end else if (line_grant) begin
      burst_line        <= burst_line + 4'd1;
    end
  end

  // ----------------------------------------------------------------
  // beats
  // ----------------------------------------------------------------

  logic       beat_header;
  logic       beat_line;
  logic       beat_last;
  logic [8:0] beat_address;
  logic       pad_line;
  logic       out_valid;
  logic       out_header;
  logic       out_read;
  logic       out_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_header <= 1'b0;
      beat_line   <= 1'b0;
      beat_last   <= 1'b0;
    end else begin
      beat_header <= header_grant;
      beat_line   <= line_grant;
      beat_last   <= line_grant & (burst_left == 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    beat_address <= {burst_block, burst_line};
  end

  // A write to the burst's half in this cycle has not reached
  // burst_abort yet.
  logic beat_abort;

  assign beat_abort = burst_abort | half_drop[beat_address[8]];
  assign read_en    = beat_line & ~beat_abort;
  assign read_line  = beat_address;
  assign pad_line   = beat_line & beat_abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      out_header <= 1'b0;
      out_read   <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      out_valid  <= beat_header | beat_line;
      out_header <= beat_header;
      out_read   <= read_en;
      out_last   <= beat_last;
    end
  end

  // First pad line of the burst, for the next header. A pad line in
  // the cycle of that header already belongs to the new burst.
  logic       cut_seen;
  logic [3:0] cut_line;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cut_seen <= 1'b0;
    else if (pad_line)
      cut_seen <= 1'b1;
    else if (out_header)
      cut_seen <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (pad_line && (!cut_seen || out_header))
      cut_line <= beat_address[3:0];
  end

  // header beat
  logic [LINE_BYTES*8-1:0] header_word;

  always_comb begin
    header_word          = '0;
    header_word[8:4]     = burst_lines;
    header_word[13:9]    = burst_block;
    header_word[14]      = burst_circular;
    header_word[15]      = burst_sync_valid;
    header_word[24:16]   = burst_sync_offset;
    header_word[25]      = cut_seen;
    header_word[29:26]   = cut_seen ? cut_line : 4'd0;
    header_word[47:32]   = burst_lost;
    header_word[95:48]   = burst_ts;
    header_word[255:248] = 8'hA5;
  end

  // Pad lines leave as zero, so the data is masked by the beat kind.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last  <= 1'b0;
    end else begin
      drain_valid <= out_valid;
      drain_last  <= out_last;
    end
  end

  always_ff @(posedge clk) begin
    drain_data <= ({LINE_BYTES*8{out_header}} & header_word) | ({LINE_BYTES*8{out_read}} & read_data);
  end

  // ----------------------------------------------------------------
  // lost lines
  // ----------------------------------------------------------------

  // Dropped lines reach the counts three cycles after the drop, which
  // keeps the block count out of the drop path.
  logic [BLOCKS-1:0] dropped_blocks;
  logic [4:0]        dropped_short;
  logic [5:0]        dropped_count;
  logic [4:0]        dropped_count_short;
  logic [9:0]        drop_lines;
  logic [16:0]       lost_header_sum;
  logic [32:0]       lost_total_sum;
  logic [15:0]       lost_since_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_blocks      <= '0;
      dropped_short       <= '0;
      dropped_count       <= '0;
      dropped_count_short <= '0;
      drop_lines          <= '0;
    end else begin
      dropped_blocks      <= (ready | range_added_mask) & drop_mask;
      dropped_short       <= (half_drop[0] && part_valid[0] ? {1'b0, ~part_last[0]} : 5'd0)
                           + (half_drop[1] && part_valid[1] ? {1'b0, ~part_last[1]} : 5'd0);
      dropped_count       <= count_set(dropped_blocks);
      dropped_count_short <= dropped_short;
      drop_lines          <= {dropped_count, 4'd0} - 10'(dropped_count_short);
    end
  end

  // Lines lost up to the last beat of the previous burst go into the
  // header, which is built a cycle after this snapshot.
  logic        pad_counted;
  logic [15:0] lost_header_next;

  assign lost_header_sum  = 17'(lost_since_header) + 17'(drop_lines) + 17'(pad_counted);
  assign lost_total_sum   = 33'(lost_lines) + 33'(drop_lines) + 33'(pad_counted);
  assign lost_header_next = lost_header_sum[16] ? '1 : lost_header_sum[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad_counted       <= 1'b0;
      lost_since_header <= '0;
      lost_lines        <= '0;
    end else begin
      pad_counted       <= pad_line;
      lost_since_header <= beat_header ? '0 : lost_header_next;
      lost_lines        <= lost_total_sum[32] ? '1 : lost_total_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_header)
      burst_lost <= lost_header_next;
  end

  // ----------------------------------------------------------------
  // status
  // ----------------------------------------------------------------

  // The block on offer counts until its first grant, unless the writer
  // has taken it. A loaded block has left the ready set, so the sum
  // never passes 32.
  logic [5:0] ready_count;
  logic       offer_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count   <= '0;
      offer_counted <= 1'b0;
    end else begin
      ready_count   <= count_set(ready);
      offer_counted <= offer_valid & ~offer_abort;
    end
  end

  assign blocks_ready = ready_count + 6'(offer_counted);

  // A half is ready from its close until its last burst has been
  // granted. Each step hands over to the next in the same cycle (close,
  // range added, ready, offer, burst), so the bit has no gap.
  logic [1:0] half_held;
  logic [1:0] half_burst;

  for (genvar h = 0; h < 2; h++) begin : g_half_ready
    assign half_held[h]  = |ready[HALF_BLOCKS*h +: HALF_BLOCKS]
                         | (close && write_line[8] == 1'(h))
                         | (range_added && range_added_last[4] == 1'(h))
                         | (offer_valid && offer_block[4] == 1'(h));
    assign half_burst[h] = ~burst_idle & (burst_block[4] == 1'(h));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      half_ready <= '0;
    else
      half_ready <= ({2{~mode_circular}} & half_held) | half_burst;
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

  // The funnel grants a new burst only while drain_lines is nonzero,
  // and the last close of a trace is at the latest in its start cycle.
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(header_grant && !offer_valid))
        else $error("rtu_drain: first grant of a burst without an offer");
      assert (!(ring_start && range_open && !close))
        else $error("rtu_drain: trace start with an open range");
    end
  end

endmodule
