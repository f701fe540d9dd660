// ------------------------------------------------------------------
// rtu_trace_fifo.sv
// Trace FIFO from the trace clock to the fabric clock
// ------------------------------------------------------------------

module rtu_trace_fifo (
  input  logic         clk_trace,
  input  logic         trace_rst_n,
  input  logic         clk_fabric,
  input  logic         fabric_rst_n,
  input  logic         scan_en,

  // write side, trace clock
  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_clear,
  output logic         write_hold,
  output logic [4:0]   read_pointer,

  // read side, fabric clock
  output logic         trace_valid,
  output logic [255:0] trace_data,
  input  logic         trace_ready
);

  localparam int ENTRIES = 16;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] value);
    binary_to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] value);
    gray_to_binary[4] = value[4];
    for (int b = 3; b >= 0; b--) begin
      gray_to_binary[b] = gray_to_binary[b + 1] ^ value[b];
    end
  endfunction

  logic                      write_request;
  logic                      write_acknowledge;
  logic                      read_request;
  logic                      read_acknowledge;
  logic                      read_hold;

  logic [4:0]                write_pointer;
  logic [4:0]                write_next;
  logic [4:0]                write_gray;
  logic                      write_reset_seen;
  logic [4:0]                read_gray_seen;

  logic [ENTRIES-1:0]        entry_clock;
  logic [ENTRIES-1:0][255:0] entry;

  logic [4:0]                read_position;
  logic [4:0]                read_next;
  logic [4:0]                read_gray;
  logic                      read_reset_seen;
  logic [4:0]                write_gray_seen;
  logic [4:0]                write_seen;
  logic                      read_load;
  logic                      output_valid;
  logic                      output_free;
  logic [4:0]                entry_lines;
  logic [4:0]                lines_left;
  logic                      padding;
  logic                      pad_due;
  logic                      pad_load;

  // ================================================================
  // Hold handshake
  // ================================================================

  rtu_hold_handshake u_write_handshake (
    .clk              (clk_trace),
    .rst_n            (trace_rst_n),
    .peer_request     (read_request),
    .peer_acknowledge (read_acknowledge),
    .request          (write_request),
    .acknowledge      (write_acknowledge),
    .hold             (write_hold)
  );

  rtu_hold_handshake u_read_handshake (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .peer_request     (write_request),
    .peer_acknowledge (write_acknowledge),
    .request          (read_request),
    .acknowledge      (read_acknowledge),
    .hold             (read_hold)
  );

  // ================================================================
  // Write side
  // ================================================================

  assign write_next = write_clear ? 5'd0 : write_pointer + 5'(write_valid);

  always_ff @(posedge clk_trace) begin
    if (!trace_rst_n) begin
      write_pointer <= 5'd0;
    end else begin
      write_pointer <= write_next;
    end
  end

  always_ff @(posedge clk_trace) begin
    if (!trace_rst_n) begin
      write_reset_seen <= 1'b1;
    end else begin
      write_reset_seen <= 1'b0;
    end
  end

  // The Gray copy keeps its value in the first reset cycle and clears in
  // the next, so that the read side sees the hold request no later than
  // the jump of the pointer.
  always_ff @(posedge clk_trace) begin
    if (write_reset_seen) begin
      write_gray <= 5'd0;
    end else if (trace_rst_n) begin
      write_gray <= binary_to_gray(write_next);
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic         load;
    logic [255:0] word;

    assign load = write_valid && write_pointer[3:0] == 4'(i);

    rtu_clock_gate u_gate (
      .clk       (clk_trace),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      word <= write_data;
    end

    assign entry[i] = word;
  end

  // read pointer for the credits
  for (genvar b = 0; b < 5; b++) begin : gen_read_sync
    rtu_sync u_sync (
      .clk      (clk_trace),
      .rst_n    (trace_rst_n),
      .async_in (read_gray[b]),
      .sync_out (read_gray_seen[b])
    );
  end

  assign read_pointer = gray_to_binary(read_gray_seen);

  // Checks start once trace_rst_n has been low for four cycles in a row,
  // since a random power-up state can pulse it low for fewer. These
  // two-state variables start at 0 in simulation and are not built.
  bit [3:0] reset_history;
  bit       checking;

  always_ff @(posedge clk_trace) begin
    reset_history <= {reset_history[2:0], ~trace_rst_n};
    checking      <= checking | (reset_history == 4'hF);
  end

  // credits bound the entries in use
  always_ff @(posedge clk_trace) begin
    if (checking && trace_rst_n && write_valid && !write_clear) begin
      assert (5'(write_pointer - read_pointer) < 5'd16)
        else $error("rtu_trace_fifo: write into a full FIFO");
    end
  end

  // ================================================================
  // Read side
  // ================================================================

  for (genvar b = 0; b < 5; b++) begin : gen_write_sync
    rtu_sync u_sync (
      .clk      (clk_fabric),
      .rst_n    (fabric_rst_n),
      .async_in (write_gray[b]),
      .sync_out (write_gray_seen[b])
    );
  end

  assign write_seen  = gray_to_binary(write_gray_seen);
  assign output_free = !output_valid || trace_ready;
  assign pad_due     = padding && lines_left != 5'd0;
  assign pad_load    = pad_due && output_free;
  assign read_load   = !read_hold && !pad_due && write_seen != read_position && output_free;
  assign read_next   = read_hold ? 5'd0 : read_position + 5'(read_load);

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      read_position <= 5'd0;
    end else begin
      read_position <= read_next;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      read_reset_seen <= 1'b1;
    end else begin
      read_reset_seen <= 1'b0;
    end
  end

  // same late clear as the write side
  always_ff @(posedge clk_fabric) begin
    if (read_reset_seen) begin
      read_gray <= 5'd0;
    end else if (fabric_rst_n) begin
      read_gray <= binary_to_gray(read_next);
    end
  end

  // Lines of the burst on trace_data not yet loaded into the output
  // register. The FIFO starts with a header after either reset, so a
  // beat loaded while the count is 0 is a header and sets it.
  assign entry_lines = entry[read_position[3:0]][8:4];

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      lines_left <= 5'd0;
    end else if (pad_load) begin
      lines_left <= lines_left - 5'd1;
    end else if (read_load && lines_left == 5'd0) begin
      lines_left <= entry_lines;
    end else if (read_load) begin
      lines_left <= lines_left - 5'd1;
    end
  end

  // A hold while this side is out of reset comes from a trace reset,
  // which has discarded the rest of the burst. Pad lines complete it,
  // so that the consumer's framing holds, and the FIFO is read again
  // only after the last of them.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      padding <= 1'b0;
    end else if (read_hold) begin
      padding <= 1'b1;
    end else if (lines_left == 5'd0) begin
      padding <= 1'b0;
    end
  end

  // output register, held until the beat moves
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      output_valid <= 1'b0;
    end else if (pad_load || read_load) begin
      output_valid <= 1'b1;
    end else if (trace_ready) begin
      output_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (pad_load) begin
      trace_data <= 256'd0;
    end else if (read_load) begin
      trace_data <= entry[read_position[3:0]];
    end
  end

  // low from the first cycle of a fabric reset
  assign trace_valid = output_valid & fabric_rst_n;

endmodule
