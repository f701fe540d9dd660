// ------------------------------------------------------------------
// rtu_drain.sv
// Ready blocks, burst offers and drain beats
// ------------------------------------------------------------------

module rtu_drain
  import rtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // writer, S4 stage
  input  logic                      line_emit,
  input  logic [8:0]                line_index,
  input  logic                      line_last,
  input  logic                      line_stop,
  input  logic                      ring_start,
  input  logic                      ring_mode,
  input  logic                      sync_write,
  input  logic                      sync_half,
  input  logic                      enter_write,
  input  logic                      enter_half,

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

  // status
  output logic [4:0]                blocks_ready,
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

  // The drain follows the writer in the cycle of the ring write, from
  // its own copy of the S4 signals, to keep it off their fan-out.
  logic       writer_emit;
  logic [8:0] writer_line;
  logic       writer_last;
  logic       writer_stop;
  logic       writer_start;
  logic       writer_mode;

  // A half that the writer writes, enters or marks drops its ready
  // blocks at once, so that no later read meets a write there and no
  // header shows a side-table entry of newer data.
  logic [1:0] half_drop;
  logic [1:0] half_drop_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_emit      <= 1'b0;
      writer_line      <= '0;
      writer_last      <= 1'b0;
      writer_stop      <= 1'b0;
      writer_start     <= 1'b0;
      writer_mode      <= 1'b0;
      half_drop        <= '0;
      half_drop_before <= '0;
    end else begin
      writer_emit      <= line_emit;
      writer_line      <= line_index;
      writer_last      <= line_last;
      writer_stop      <= line_stop;
      writer_start     <= ring_start;
      writer_mode      <= ring_mode;
      for (int h = 0; h < 2; h++)
        half_drop[h]   <= (line_emit   && line_index[8] == 1'(h))
                       || (enter_write && enter_half    == 1'(h))
                       || (sync_write  && sync_half     == 1'(h))
                       || (ring_start  && ring_mode);
      half_drop_before <= half_drop;
    end
  end

  logic              mode_circular;
  logic              trace_circular;
  logic [BLOCKS-1:0] drop_mask;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mode_circular <= 1'b0;
    else if (writer_start)
      mode_circular <= writer_mode;
  end

  assign trace_circular = writer_start ? writer_mode : mode_circular;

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

  assign line_block    = writer_line[8:4];
  assign range_begin   = writer_emit & (writer_start | ~range_open);
  assign wrap_hit      = writer_emit & ~range_begin & (writer_line == 9'd0);
  assign close         = writer_emit & (writer_last | writer_stop);
  assign close_wrapped = ~range_begin & (range_wrapped | wrap_hit);

  // A circular range that has not wrapped starts at block 0, a stream
  // range at the first block written in its half.
  always_comb begin
    if (close_wrapped)
      close_first = line_block + 5'd1;
    else if (trace_circular)
      close_first = 5'd0;
    else if (range_begin)
      close_first = line_block;
    else
      close_first = range_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_open    <= 1'b0;
      range_first   <= '0;
      range_wrapped <= 1'b0;
    end else if (close) begin
      range_open    <= 1'b0;
      range_wrapped <= 1'b0;
    end else if (range_begin) begin
      range_open    <= 1'b1;
      range_first   <= line_block;
      range_wrapped <= 1'b0;
    end else if (writer_start) begin
      range_open    <= 1'b0;
      range_wrapped <= 1'b0;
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
    if (!rst_n) begin
      range_added       <= 1'b0;
      range_added_all   <= 1'b0;
      range_added_first <= '0;
      range_added_last  <= '0;
    end else begin
      range_added       <= close;
      range_added_all   <= close_wrapped;
      range_added_first <= close_first;
      range_added_last  <= line_block;
    end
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
      part_valid    <= '0;
      for (int h = 0; h < 2; h++) begin
        part_block[h] <= '0;
        part_last[h]  <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (close && writer_line[8] == 1'(h)) begin
          part_valid[h] <= 1'b1;
          part_block[h] <= writer_line[7:4];
          part_last[h]  <= writer_line[3:0];
        end else if (half_drop[h] || (offer_load && cand_block == {1'(h), part_block[h]})) begin
          part_valid[h] <= 1'b0;
        end
      end
    end
  end

  // next block in drain order, the first ready one from the pointer on
  logic [BLOCKS-1:0] from_pointer;
  logic [BLOCKS-1:0] ready_ahead;

  assign from_pointer = {BLOCKS{1'b1}} << pointer;
  assign ready_ahead = ready & from_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_block <= '0;
      cand_valid <= 1'b0;
    end else begin
      cand_block <= (ready_ahead != '0) ? lowest_set(ready_ahead) : lowest_set(ready);
      cand_valid <= ready != '0;
    end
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
      offer_lines       <= '0;
      offer_block       <= '0;
      offer_sync_valid  <= 1'b0;
      offer_sync_offset <= '0;
      offer_abort       <= 1'b0;
    end else if (offer_load) begin
      offer_lines       <= cand_lines;
      offer_block       <= cand_block;
      offer_sync_valid  <= table_valid;
      offer_sync_offset <= table_valid ? table_offset : '0;
      offer_abort       <= 1'b0;
    end else if (header_grant) begin
      offer_lines       <= '0;
    end else begin
      offer_abort       <= offer_abort | half_drop[offer_block[4]];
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
      burst_idle        <= 1'b1;
      burst_left        <= '0;
      burst_line        <= '0;
      burst_block       <= '0;
      burst_lines       <= '0;
      burst_circular    <= 1'b0;
      burst_sync_valid  <= 1'b0;
      burst_sync_offset <= '0;
      burst_ts          <= '0;
      burst_abort       <= 1'b0;
    end else if (header_grant) begin
      burst_idle        <= 1'b0;
      burst_left        <= offer_lines;
      burst_line        <= '0;
      burst_block       <= offer_block;
      burst_lines       <= offer_lines;
      burst_circular    <= mode_circular;
      burst_sync_valid  <= offer_sync_valid;
      burst_sync_offset <= offer_sync_offset;
      burst_ts          <= ts_value;
      burst_abort       <= offer_abort | half_drop[offer_block[4]];
    end else begin
      if (line_grant) begin
        burst_idle      <= burst_left == 5'd1;
        burst_left      <= burst_left - 5'd1;
        burst_line      <= burst_line + 4'd1;
      end
      burst_abort       <= burst_abort | half_drop[burst_block[4]];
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
      beat_header  <= 1'b0;
      beat_line    <= 1'b0;
      beat_last    <= 1'b0;
      beat_address <= '0;
    end else begin
      beat_header  <= header_grant;
      beat_line    <= line_grant;
      beat_last    <= line_grant & (burst_left == 5'd1);
      beat_address <= {burst_block, burst_line};
    end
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

  // header beat
  logic [LINE_BYTES*8-1:0] header_word;

  always_comb begin
    header_word          = '0;
    header_word[8:4]     = burst_lines;
    header_word[13:9]    = burst_block;
    header_word[14]      = burst_circular;
    header_word[15]      = burst_sync_valid;
    header_word[24:16]   = burst_sync_offset;
    header_word[47:32]   = burst_lost;
    header_word[95:48]   = burst_ts;
    header_word[255:248] = 8'hA5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_last  <= 1'b0;
      drain_data  <= '0;
    end else begin
      drain_valid <= out_valid;
      drain_last  <= out_last;
      drain_data  <= ({LINE_BYTES*8{out_header}} & header_word) | ({LINE_BYTES*8{out_read}} & read_data);
    end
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
      burst_lost        <= '0;
      lost_lines        <= '0;
    end else begin
      pad_counted       <= pad_line;
      lost_since_header <= beat_header ? '0 : lost_header_next;
      if (beat_header)
        burst_lost      <= lost_header_next;
      lost_lines        <= lost_total_sum[32] ? '1 : lost_total_sum[31:0];
    end
  end

  // ----------------------------------------------------------------
  // status
  // ----------------------------------------------------------------

  logic [5:0] ready_count;
  logic       offer_counted;
  logic [5:0] status_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_count   <= '0;
      offer_counted <= 1'b0;
    end else begin
      ready_count   <= count_set(ready);
      offer_counted <= offer_valid;
    end
  end

  assign status_count = ready_count + 6'(offer_counted);
  assign blocks_ready = status_count[5] ? 5'd31 : status_count[4:0];

  // The funnel grants a new burst only while drain_lines is nonzero.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(header_grant && !offer_valid))
        else $error("rtu_drain: first grant of a burst without an offer");
  end

endmodule
