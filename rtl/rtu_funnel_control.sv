// ------------------------------------------------------------------
// rtu_funnel_control.sv
// Trace funnel controller: bursts, credits and header edit
// ------------------------------------------------------------------

module rtu_funnel_control
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // line counts from the stops, slice s at [s]
  input  logic [SLICES-1:0][4:0] lines,

  // grants, to the first stop
  output logic                   grant_valid,
  output logic [2:0]             grant_slice,

  // beats from the first stop, and the slice of the beat entering it
  input  logic [2:0]             incoming_slice,
  input  logic                   arrival_valid,
  input  logic                   arrival_last,
  input  logic [2:0]             arrival_slice,
  input  logic [255:0]           arrival_data,

  // trace FIFO write side
  input  logic [4:0]             read_pointer,
  input  logic                   write_hold,
  output logic                   write_valid,
  output logic [255:0]           write_data,
  output logic                   write_clear
);

  localparam int CREDITS = 16;
  localparam int COLUMNS = SLICES / 2;

  // grant register, stops east, slice, stop register, stops west
  localparam int ROUND_TRIP = 1 + (COLUMNS - 1) + DRAIN_LATENCY + 1 + (COLUMNS - 1);

  function automatic logic [2:0] lowest_index(input logic [SLICES-1:0] request);
    lowest_index = 3'd0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (request[s]) begin
        lowest_index = 3'(s);
      end
    end
  endfunction

  logic                    paused;
  logic                    holding;
  logic [SLICES-1:0]       eligible;
  logic [SLICES-1:0]       after_last;
  logic [2:0]              pick;
  logic [2:0]              pick_gap;
  logic                    select;
  logic                    credit_free;
  logic [4:0]              promised;
  logic                    drained;
  logic                    order_ready;
  logic                    grant;

  logic                    burst_active;
  logic                    burst_started;
  logic [2:0]              burst_slice;
  logic [4:0]              burst_remaining;
  logic [2:0]              burst_gap;
  logic [2:0]              round_robin_last;
  logic [1:0]              last_column;
  logic [3:0]              since_grant;
  logic [SLICES-1:0][2:0]  blank;
  logic [4:0]              granted;

  logic                    expect_header;
  logic                    header_written;
  logic                    discard;
  logic [3:0]              arrival_line;
  logic [SLICES-1:0][15:0] discarded;
  logic [SLICES-1:0][4:0]  pending_lines;
  logic [SLICES-1:0][3:0]  pending_first;
  logic [15:0]             lost_base;
  logic [4:0]              pending_lines_base;
  logic [3:0]              pending_first_base;
  logic                    cut;
  logic [4:0]              cut_line;
  logic [4:0]              lines_ahead;
  logic [4:0]              settled;
  logic [17:0]             header_sum;
  logic [15:0]             header_total;

  // ================================================================
  // Hold
  // ================================================================

  // A hold lasts until the burst that had started when it came has been
  // granted to its end and its last beat has arrived.
  assign paused  = write_hold | holding;
  assign drained = since_grant >= 4'(ROUND_TRIP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b1;
    end else begin
      holding <= write_hold | (holding & (burst_active | !drained));
    end
  end

  assign write_clear = paused;

  // ================================================================
  // Round-robin choice
  // ================================================================

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      eligible[s]   = lines[s] != 5'd0 && blank[s] == 3'd0;
      after_last[s] = eligible[s] && 3'(s) > round_robin_last;
    end
  end

  assign pick   = after_last != '0 ? lowest_index(after_last) : lowest_index(eligible);
  assign select = !burst_active && !paused && eligible != '0;

  // A burst from a column nearer the controller than the last grant must
  // wait two cycles for each column of difference, or its beats would
  // overtake the last ones on the bus.
  assign pick_gap = pick[1:0] < last_column ? {last_column - pick[1:0], 1'b0} : 3'd0;

  // ================================================================
  // Grants
  // ================================================================

  assign order_ready = since_grant > 4'(burst_gap);
  assign grant       = burst_active && (paused ? burst_started : credit_free && (burst_started || order_ready));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active     <= 1'b0;
      burst_started    <= 1'b0;
      burst_slice      <= 3'd0;
      burst_remaining  <= 5'd0;
      burst_gap        <= 3'd0;
      round_robin_last <= 3'd7;
    end else if (select) begin
      burst_active     <= 1'b1;
      burst_started    <= 1'b0;
      burst_slice      <= pick;
      burst_gap        <= pick_gap;
      round_robin_last <= pick;
    end else if (grant) begin
      burst_started <= 1'b1;
      if (!burst_started) begin
        burst_remaining <= lines[burst_slice] - 5'd1;
      end else begin
        burst_remaining <= burst_remaining - 5'd1;
        if (burst_remaining == 5'd0) begin
          burst_active <= 1'b0;
        end
      end
    end else if (paused && !burst_started) begin
      burst_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_column <= 2'd0;
      since_grant <= 4'd15;
    end else if (grant) begin
      last_column <= burst_slice[1:0];
      since_grant <= 4'd1;
    end else if (since_grant != 4'd15) begin
      since_grant <= since_grant + 4'd1;
    end
  end

  // Line counts of a slice are ignored after its first grant until one
  // shown at least 2 cycles after the grant reached the slice arrives.
  // The grant takes c+1 cycles to column c and the stop's register one
  // back, so the count is used again c+4 cycles after the grant.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        blank[s] <= 3'd0;
      end else if (grant && !burst_started && burst_slice == 3'(s)) begin
        blank[s] <= 3'(s % 4) + 3'd3;
      end else if (blank[s] != 3'd0) begin
        blank[s] <= blank[s] - 3'd1;
      end
    end
  end

  // Credits count beats granted and not yet read. The check is made a
  // cycle ahead against the read pointer of that cycle, which is never
  // later than the true one, and a grant in that cycle takes one more.
  assign promised = granted - read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted     <= 5'd0;
      credit_free <= 1'b0;
    end else if (paused) begin
      granted     <= 5'd0;
      credit_free <= read_pointer == 5'd0;
    end else begin
      granted     <= granted + 5'(grant);
      credit_free <= grant ? promised < 5'(CREDITS - 1) : promised < 5'(CREDITS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_slice <= 3'd0;
    end else begin
      grant_valid <= grant;
      grant_slice <= burst_slice;
    end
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

  // every beat arrives within the round trip of the last grant
  always_ff @(posedge clk) begin
    if (checking && rst_n && arrival_valid) begin
      assert (since_grant <= 4'(ROUND_TRIP))
        else $error("rtu_funnel_control: beat later than the round trip");
    end
  end

  // ================================================================
  // Arrival and header edit
  // ================================================================

  // Discarded lines of a slice's last burst wait in pending_lines until
  // its next header. A line that the writer had already replaced by a pad
  // line was counted by the slice itself, and the header marks the first
  // one, so only the discarded lines ahead of it are added then.
  assign discard = arrival_valid && paused && !expect_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else if (arrival_valid) begin
      expect_header <= arrival_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_line <= 4'd0;
    end else if (arrival_valid) begin
      arrival_line <= expect_header ? 4'd0 : arrival_line + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        pending_lines[s] <= 5'd0;
      end else if (arrival_valid && expect_header && arrival_slice == 3'(s)) begin
        pending_lines[s] <= 5'd0;
      end else if (discard && arrival_slice == 3'(s)) begin
        pending_lines[s] <= pending_lines[s] + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (discard && arrival_slice == 3'(s) && pending_lines[s] == 5'd0) begin
        pending_first[s] <= arrival_line;
      end
    end
  end

  // The counts of the arriving slice are read a cycle ahead, as the beat
  // enters the first stop. A header comes at least two cycles after the
  // last beat of the slice's burst before it, so they are current.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lost_base          <= 16'd0;
      pending_lines_base <= 5'd0;
    end else begin
      lost_base          <= discarded[incoming_slice];
      pending_lines_base <= pending_lines[incoming_slice];
    end
  end

  always_ff @(posedge clk) begin
    pending_first_base <= pending_first[incoming_slice];
  end

  // settled lines of the last burst
  assign cut         = arrival_data[25];
  assign cut_line    = arrival_data[30:26];
  assign lines_ahead = cut_line > 5'(pending_first_base) ? cut_line - 5'(pending_first_base) : 5'd0;
  assign settled     = pending_lines_base == 5'd0 ? 5'd0 : cut ? lines_ahead : pending_lines_base;

  // header count, saturating
  assign header_sum   = 18'(lost_base) + 18'(arrival_data[47:32]) + 18'(settled);
  assign header_total = header_sum[17:16] != 2'd0 ? 16'hFFFF : header_sum[15:0];

  // The beat is registered before the FIFO write, because the header
  // count and the fan-out to the FIFO entries do not fit in one cycle.
  // The data register has no reset, since write_valid qualifies it. A
  // hold that begins while a beat waits here clears the write pointer,
  // so that beat is dropped as if it were already in the FIFO.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid    <= 1'b0;
      header_written <= 1'b0;
    end else begin
      write_valid    <= arrival_valid && !paused;
      header_written <= arrival_valid && expect_header;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= expect_header ? {arrival_data[255:48], header_total, arrival_data[31:3], arrival_slice}
                                : arrival_data;
  end

  // A discarded header keeps its count for the next one. The count is
  // taken from the register stage, a cycle after the header. The
  // slice's next header comes at least three cycles after this one and
  // reads the count a cycle ahead, so it sees the update.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        discarded[s] <= 16'd0;
      end else if (header_written && write_data[2:0] == 3'(s)) begin
        discarded[s] <= write_valid ? 16'd0 : write_data[47:32];
      end
    end
  end

  // a header never follows a beat of its own slice at once
  always_ff @(posedge clk) begin
    if (checking && rst_n && arrival_valid && expect_header) begin
      assert (!($past(arrival_valid) && $past(arrival_slice) == arrival_slice))
        else $error("rtu_funnel_control: header of slice %0d right after its last beat", arrival_slice);
    end
  end

endmodule
