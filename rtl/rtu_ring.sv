// ------------------------------------------------------------------
// rtu_ring.sv
// Trace ring SRAMs, line register and side table
// ------------------------------------------------------------------

module rtu_ring
  import rtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // writer, S4
  input  logic                      line_emit,
  input  logic [8:0]                line_index,
  input  logic [LINE_BYTES*8-1:0]   line_data,
  input  logic                      line_last,
  input  logic                      line_stop,
  input  logic                      ring_start,

  // ring writes that went ahead, to the drain
  output logic [1:0]                half_write,
  output logic                      write_valid,
  output logic [8:0]                write_line,
  output logic                      write_close,
  output logic                      stopped,

  // drain read, data one cycle later
  input  logic                      read_en,
  input  logic [8:0]                read_line,
  output logic [LINE_BYTES*8-1:0]   read_data,

  // side table
  input  logic                      sync_write,
  input  logic [4:0]                sync_block,
  input  logic [8:0]                sync_offset,
  input  logic                      enter_write,
  input  logic [4:0]                enter_block,
  input  logic [4:0]                table_block,
  output logic                      table_valid,
  output logic [8:0]                table_offset
);

  // ----------------------------------------------------------------
  // write enables and S5 line register
  // ----------------------------------------------------------------

  logic                    table_sync;
  logic                    table_enter;
  logic [LINE_BYTES*8-1:0] write_data;

  rtu_write_enable u_write_enable (
    .clk         (clk),
    .rst_n       (rst_n),
    .line_emit   (line_emit),
    .line_index  (line_index),
    .line_last   (line_last),
    .line_stop   (line_stop),
    .ring_start  (ring_start),
    .sync_write  (sync_write),
    .sync_half   (sync_block[4]),
    .enter_write (enter_write),
    .enter_half  (enter_block[4]),
    .table_sync  (table_sync),
    .table_enter (table_enter),
    .half_write  (half_write),
    .write_valid (write_valid),
    .write_line  (write_line),
    .write_close (write_close),
    .stopped     (stopped)
  );

  always_ff @(posedge clk) begin
    write_data <= line_data;
  end

  // ----------------------------------------------------------------
  // SRAM pairs, A holds lines 0 to 255 and B lines 256 to 511
  // ----------------------------------------------------------------

  logic [LINE_BYTES*8-1:0] read_data_a;
  logic [LINE_BYTES*8-1:0] read_data_b;
  logic                    read_half;

  for (genvar k = 0; k < 4; k++) begin : g_pair
    rtu_sram u_sram_a (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_en      (write_valid & ~write_line[8]),
      .write_address (write_line[7:0]),
      .write_data    (write_data[64*k +: 64]),
      .read_en       (read_en & ~read_line[8]),
      .read_address  (read_line[7:0]),
      .read_data     (read_data_a[64*k +: 64])
    );

    rtu_sram u_sram_b (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_en      (write_valid & write_line[8]),
      .write_address (write_line[7:0]),
      .write_data    (write_data[64*k +: 64]),
      .read_en       (read_en & read_line[8]),
      .read_address  (read_line[7:0]),
      .read_data     (read_data_b[64*k +: 64])
    );
  end

  // read multiplexer
  always_ff @(posedge clk) begin
    if (read_en)
      read_half <= read_line[8];
  end

  assign read_data = read_half ? read_data_b : read_data_a;

  // ----------------------------------------------------------------
  // side table
  // ----------------------------------------------------------------

  // Each entry is written on its own gated clock, and only its valid
  // bit is reset. A sync packet placed in the cycle in which its block
  // is entered leaves the entry valid.
  logic [BLOCKS-1:0] entry_valid;
  logic [8:0]        entry_offset [BLOCKS];

  for (genvar b = 0; b < BLOCKS; b++) begin : g_entry
    logic sync_hit;
    logic enter_hit;

    assign sync_hit  = table_sync && sync_block == 5'(b);
    assign enter_hit = table_enter && enter_block == 5'(b);

    rtu_gated_word #(.WIDTH(10), .RESET_WIDTH(1)) u_entry (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (sync_hit | enter_hit),
      .write_data ({sync_hit, sync_offset}),
      .value      ({entry_valid[b], entry_offset[b]})
    );
  end

  assign table_valid  = entry_valid[table_block];
  assign table_offset = entry_offset[table_block];

  // ----------------------------------------------------------------
  // checks
  // ----------------------------------------------------------------

  // Checks start once rst_n has been low for four cycles in a row,
  // since a random power-up state can pulse it low for fewer. These
  // two-state variables start at 0 in simulation and are not built.
  bit [3:0] reset_history;
  bit       checking;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], ~rst_n};
    checking      <= checking | (reset_history == 4'hF);
  end

  // one access a cycle at each SRAM
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(write_valid && read_en && write_line[8] == read_line[8]))
        else $error("rtu_ring: read and write of half %0d in one cycle", read_line[8]);
    end
  end

endmodule
