// ------------------------------------------------------------------
// wickham_rtu.sv
// Retirement trace unit of one eight-core cluster
// ------------------------------------------------------------------

module wickham_rtu
  import rtu_pkg::*;
(
  input  logic          clk_trace,
  input  logic          rst_trace_n,
  input  logic          clk_fabric,
  input  logic          rst_fabric_n,

  // records, north for cores 0 to 3, south for 4 to 7
  input  logic [3:0]    rec0_valid,
  input  logic [1031:0] rec0_data,
  input  logic [3:0]    rec1_valid,
  input  logic [1031:0] rec1_data,
  input  logic [3:0]    rec2_valid,
  input  logic [1031:0] rec2_data,
  input  logic [3:0]    rec3_valid,
  input  logic [1031:0] rec3_data,
  input  logic [3:0]    rec4_valid,
  input  logic [1031:0] rec4_data,
  input  logic [3:0]    rec5_valid,
  input  logic [1031:0] rec5_data,
  input  logic [3:0]    rec6_valid,
  input  logic [1031:0] rec6_data,
  input  logic [3:0]    rec7_valid,
  input  logic [1031:0] rec7_data,

  // halts
  output logic [7:0]    halt_req,

  // configuration packets
  input  logic          cfg_in_valid,
  input  logic [31:0]   cfg_in_data,
  output logic          cfg_in_ready,
  output logic          cfg_out_valid,
  output logic [31:0]   cfg_out_data,
  input  logic          cfg_out_ready,

  // trace output, fabric clock
  output logic          trace_valid,
  output logic [255:0]  trace_data,
  input  logic          trace_ready,

  // scan
  input  logic          scan_en,
  input  logic [33:0]   scan_in,
  output logic [33:0]   scan_out
);


  localparam int COLUMNS = SLICES / 2;

  // resets
  logic                                      trace_rst_n;
  logic                                      fabric_rst_n;
  logic [COLUMNS-1:0]                        column_rst_n;

  // slice drain ports
  logic [SLICES-1:0][255:0]                  drain_data;
  logic [SLICES-1:0]                         drain_valid;
  logic [SLICES-1:0]                         drain_last;
  logic [SLICES-1:0][4:0]                    drain_lines;
  logic [SLICES-1:0]                         drain_grant;
  logic [SLICES-1:0][4:0]                    lines_seen;

  // funnel bus, stop c drives index c and takes c+1 from the east
  logic [COLUMNS:0]                          funnel_valid;
  logic [COLUMNS:0]                          funnel_last;
  logic [COLUMNS:0][2:0]                     funnel_slice;
  logic [COLUMNS:0][255:0]                   funnel_data;

  // grant path, stop c takes index c and drives c+1
  logic [COLUMNS:0]                          grant_valid;
  logic [COLUMNS:0][2:0]                     grant_slice;
  logic [2:0]                                incoming_slice;

  // trace FIFO write side
  logic                                      write_valid;
  logic [255:0]                              write_data;
  logic                                      write_clear;
  logic                                      write_hold;
  logic [4:0]                                read_pointer;

  // register bus
  logic [SLICES-1:0]                         request_valid;
  logic                                      request_write;
  logic [7:0]                                request_address;
  logic [31:0]                               request_data;
  logic [COLUMNS-1:0][31:0]                  response;
  logic [SLICES-1:0]                         reg_valid;
  logic [COLUMNS-1:0]                        reg_write;
  logic [COLUMNS-1:0][7:0]                   reg_address;
  logic [COLUMNS-1:0][31:0]                  reg_write_data;
  logic [SLICES-1:0]                         reg_rvalid;
  logic [SLICES-1:0][31:0]                   reg_rdata;

  // top registers
  logic                                      top_valid;
  logic                                      top_write;
  logic [7:0]                                top_address;
  logic [31:0]                               top_write_data;
  logic                                      top_read_valid;
  logic [31:0]                               top_read_data;

  // timestamp
  logic [4:0]                                sync_shift;
  logic [47:0]                               count;
  logic [COLUMNS-1:0][47:0]                  ts_value;
  logic [COLUMNS-1:0]                        ts_sync;

  // breakpoints and halts
  logic [SLICES-1:0][COMPARATORS-1:0]        bp_hit;
  logic [SLICES-1:0]                         halt_state;
  logic [SLICES-1:0]                         resume;
  logic [SLICES-1:0][SLICES*COMPARATORS-1:0] sources;

  // ================================================================
  // Resets
  // ================================================================

  rtu_reset_sync u_trace_reset (
    .clk        (clk_trace),
    .rst_pin_n  (rst_trace_n),
    .rst_sync_n (trace_rst_n)
  );

  rtu_reset_sync u_fabric_reset (
    .clk        (clk_fabric),
    .rst_pin_n  (rst_fabric_n),
    .rst_sync_n (fabric_rst_n)
  );

  // ================================================================
  // Timestamp
  // ================================================================

  rtu_timestamp #(
    .COLUMNS (COLUMNS)
  ) u_timestamp (
    .clk          (clk_trace),
    .rst_n        (trace_rst_n),
    .sync_shift   (sync_shift),
    .count        (count),
    .column_value (ts_value),
    .column_sync  (ts_sync)
  );

  // ================================================================
  // Cross-trigger matrix
  // ================================================================

  rtu_cross_trigger u_cross_trigger (
    .clk        (clk_trace),
    .rst_n      (trace_rst_n),
    .hits       (bp_hit),
    .sources    (sources),
    .resume     (resume),
    .halt_state (halt_state)
  );

  // ================================================================
  // Configuration
  // ================================================================

  rtu_config_decoder u_config_decoder (
    .clk            (clk_trace),
    .rst_n          (trace_rst_n),
    .cfg_in_valid   (cfg_in_valid),
    .cfg_in_data    (cfg_in_data),
    .cfg_in_ready   (cfg_in_ready),
    .cfg_out_valid  (cfg_out_valid),
    .cfg_out_data   (cfg_out_data),
    .cfg_out_ready  (cfg_out_ready),
    .top_valid      (top_valid),
    .top_write      (top_write),
    .top_address    (top_address),
    .top_write_data (top_write_data),
    .top_read_valid (top_read_valid),
    .top_read_data  (top_read_data),
    .bus_valid      (request_valid),
    .bus_write      (request_write),
    .bus_address    (request_address),
    .bus_write_data (request_data),
    .bus_response   (response)
  );

  rtu_top_regs u_top_regs (
    .clk               (clk_trace),
    .rst_n             (trace_rst_n),
    .access_valid      (top_valid),
    .access_write      (top_write),
    .access_address    (top_address),
    .access_write_data (top_write_data),
    .access_read_valid (top_read_valid),
    .access_read_data  (top_read_data),
    .timestamp         (count),
    .sync_shift        (sync_shift),
    .halt_state        (halt_state),
    .resume            (resume),
    .sources           (sources)
  );

  // ================================================================
  // Column stops
  // ================================================================

  assign funnel_valid[COLUMNS] = 1'b0;
  assign funnel_last[COLUMNS]  = 1'b0;
  assign funnel_slice[COLUMNS] = 3'd0;
  assign funnel_data[COLUMNS]  = 256'd0;

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column
    // The slices of a column take the reset from this register, which is
    // placed at the column, so the reset crosses the die between registers.
    always_ff @(posedge clk_trace) begin
      column_rst_n[c] <= trace_rst_n;
    end

    rtu_register_stop u_register_stop (
      .clk             (clk_trace),
      .rst_n           (trace_rst_n),
      .north_request   (request_valid[c]),
      .south_request   (request_valid[c + COLUMNS]),
      .request_write   (request_write),
      .request_address (request_address),
      .request_data    (request_data),
      .north_valid     (reg_valid[c]),
      .south_valid     (reg_valid[c + COLUMNS]),
      .write           (reg_write[c]),
      .address         (reg_address[c]),
      .write_data      (reg_write_data[c]),
      .north_rvalid    (reg_rvalid[c]),
      .north_rdata     (reg_rdata[c]),
      .south_rvalid    (reg_rvalid[c + COLUMNS]),
      .south_rdata     (reg_rdata[c + COLUMNS]),
      .response        (response[c])
    );

    rtu_funnel_stop #(
      .COLUMN (c)
    ) u_funnel_stop (
      .clk              (clk_trace),
      .rst_n            (trace_rst_n),
      .north_data       (drain_data[c]),
      .north_valid      (drain_valid[c]),
      .north_last       (drain_last[c]),
      .north_lines      (drain_lines[c]),
      .north_grant      (drain_grant[c]),
      .south_data       (drain_data[c + COLUMNS]),
      .south_valid      (drain_valid[c + COLUMNS]),
      .south_last       (drain_last[c + COLUMNS]),
      .south_lines      (drain_lines[c + COLUMNS]),
      .south_grant      (drain_grant[c + COLUMNS]),
      .north_lines_seen (lines_seen[c]),
      .south_lines_seen (lines_seen[c + COLUMNS]),
      .east_valid       (funnel_valid[c + 1]),
      .east_last        (funnel_last[c + 1]),
      .east_slice       (funnel_slice[c + 1]),
      .east_data        (funnel_data[c + 1]),
      .west_valid       (funnel_valid[c]),
      .west_last        (funnel_last[c]),
      .west_slice       (funnel_slice[c]),
      .west_data        (funnel_data[c]),
      .grant_valid      (grant_valid[c]),
      .grant_slice      (grant_slice[c]),
      .grant_east_valid (grant_valid[c + 1]),
      .grant_east_slice (grant_slice[c + 1])
    );
  end

  // ================================================================
  // Funnel controller and trace FIFO
  // ================================================================

  // slice of the beat entering the first stop
  assign incoming_slice = drain_valid[0] ? 3'd0 : drain_valid[COLUMNS] ? 3'(COLUMNS) : funnel_slice[1];

  rtu_funnel_control u_funnel_control (
    .clk            (clk_trace),
    .rst_n          (trace_rst_n),
    .lines          (lines_seen),
    .grant_valid    (grant_valid[0]),
    .grant_slice    (grant_slice[0]),
    .incoming_slice (incoming_slice),
    .arrival_valid  (funnel_valid[0]),
    .arrival_last   (funnel_last[0]),
    .arrival_slice  (funnel_slice[0]),
    .arrival_data   (funnel_data[0]),
    .read_pointer   (read_pointer),
    .write_hold     (write_hold),
    .write_valid    (write_valid),
    .write_data     (write_data),
    .write_clear    (write_clear)
  );

  rtu_trace_fifo u_trace_fifo (
    .clk_trace    (clk_trace),
    .trace_rst_n  (trace_rst_n),
    .clk_fabric   (clk_fabric),
    .fabric_rst_n (fabric_rst_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .write_clear  (write_clear),
    .write_hold   (write_hold),
    .read_pointer (read_pointer),
    .trace_valid  (trace_valid),
    .trace_data   (trace_data),
    .trace_ready  (trace_ready)
  );

  // ================================================================
  // Slices
  // ================================================================

  rtu_slice u_slice0 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[0]),
    .rec_valid   (rec0_valid),
    .rec_data    (rec0_data),
    .halt_req    (halt_req[0]),
    .drain_data  (drain_data[0]),
    .drain_valid (drain_valid[0]),
    .drain_last  (drain_last[0]),
    .drain_lines (drain_lines[0]),
    .drain_grant (drain_grant[0]),
    .reg_valid   (reg_valid[0]),
    .reg_write   (reg_write[0]),
    .reg_addr    (reg_address[0]),
    .reg_wdata   (reg_write_data[0]),
    .reg_rvalid  (reg_rvalid[0]),
    .reg_rdata   (reg_rdata[0]),
    .bp_hit      (bp_hit[0]),
    .halt_in     (halt_state[0]),
    .ts_value    (ts_value[0]),
    .ts_sync     (ts_sync[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  rtu_slice u_slice1 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[1]),
    .rec_valid   (rec1_valid),
    .rec_data    (rec1_data),
    .halt_req    (halt_req[1]),
    .drain_data  (drain_data[1]),
    .drain_valid (drain_valid[1]),
    .drain_last  (drain_last[1]),
    .drain_lines (drain_lines[1]),
    .drain_grant (drain_grant[1]),
    .reg_valid   (reg_valid[1]),
    .reg_write   (reg_write[1]),
    .reg_addr    (reg_address[1]),
    .reg_wdata   (reg_write_data[1]),
    .reg_rvalid  (reg_rvalid[1]),
    .reg_rdata   (reg_rdata[1]),
    .bp_hit      (bp_hit[1]),
    .halt_in     (halt_state[1]),
    .ts_value    (ts_value[1]),
    .ts_sync     (ts_sync[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  rtu_slice u_slice2 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[2]),
    .rec_valid   (rec2_valid),
    .rec_data    (rec2_data),
    .halt_req    (halt_req[2]),
    .drain_data  (drain_data[2]),
    .drain_valid (drain_valid[2]),
    .drain_last  (drain_last[2]),
    .drain_lines (drain_lines[2]),
    .drain_grant (drain_grant[2]),
    .reg_valid   (reg_valid[2]),
    .reg_write   (reg_write[2]),
    .reg_addr    (reg_address[2]),
    .reg_wdata   (reg_write_data[2]),
    .reg_rvalid  (reg_rvalid[2]),
    .reg_rdata   (reg_rdata[2]),
    .bp_hit      (bp_hit[2]),
    .halt_in     (halt_state[2]),
    .ts_value    (ts_value[2]),
    .ts_sync     (ts_sync[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  rtu_slice u_slice3 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[3]),
    .rec_valid   (rec3_valid),
    .rec_data    (rec3_data),
    .halt_req    (halt_req[3]),
    .drain_data  (drain_data[3]),
    .drain_valid (drain_valid[3]),
    .drain_last  (drain_last[3]),
    .drain_lines (drain_lines[3]),
    .drain_grant (drain_grant[3]),
    .reg_valid   (reg_valid[3]),
    .reg_write   (reg_write[3]),
    .reg_addr    (reg_address[3]),
    .reg_wdata   (reg_write_data[3]),
    .reg_rvalid  (reg_rvalid[3]),
    .reg_rdata   (reg_rdata[3]),
    .bp_hit      (bp_hit[3]),
    .halt_in     (halt_state[3]),
    .ts_value    (ts_value[3]),
    .ts_sync     (ts_sync[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  rtu_slice u_slice4 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[0]),
    .rec_valid   (rec4_valid),
    .rec_data    (rec4_data),
    .halt_req    (halt_req[4]),
    .drain_data  (drain_data[4]),
    .drain_valid (drain_valid[4]),
    .drain_last  (drain_last[4]),
    .drain_lines (drain_lines[4]),
    .drain_grant (drain_grant[4]),
    .reg_valid   (reg_valid[4]),
    .reg_write   (reg_write[0]),
    .reg_addr    (reg_address[0]),
    .reg_wdata   (reg_write_data[0]),
    .reg_rvalid  (reg_rvalid[4]),
    .reg_rdata   (reg_rdata[4]),
    .bp_hit      (bp_hit[4]),
    .halt_in     (halt_state[4]),
    .ts_value    (ts_value[0]),
    .ts_sync     (ts_sync[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  rtu_slice u_slice5 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[1]),
    .rec_valid   (rec5_valid),
    .rec_data    (rec5_data),
    .halt_req    (halt_req[5]),
    .drain_data  (drain_data[5]),
    .drain_valid (drain_valid[5]),
    .drain_last  (drain_last[5]),
    .drain_lines (drain_lines[5]),
    .drain_grant (drain_grant[5]),
    .reg_valid   (reg_valid[5]),
    .reg_write   (reg_write[1]),
    .reg_addr    (reg_address[1]),
    .reg_wdata   (reg_write_data[1]),
    .reg_rvalid  (reg_rvalid[5]),
    .reg_rdata   (reg_rdata[5]),
    .bp_hit      (bp_hit[5]),
    .halt_in     (halt_state[5]),
    .ts_value    (ts_value[1]),
    .ts_sync     (ts_sync[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  rtu_slice u_slice6 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[2]),
    .rec_valid   (rec6_valid),
    .rec_data    (rec6_data),
    .halt_req    (halt_req[6]),
    .drain_data  (drain_data[6]),
    .drain_valid (drain_valid[6]),
    .drain_last  (drain_last[6]),
    .drain_lines (drain_lines[6]),
    .drain_grant (drain_grant[6]),
    .reg_valid   (reg_valid[6]),
    .reg_write   (reg_write[2]),
    .reg_addr    (reg_address[2]),
    .reg_wdata   (reg_write_data[2]),
    .reg_rvalid  (reg_rvalid[6]),
    .reg_rdata   (reg_rdata[6]),
    .bp_hit      (bp_hit[6]),
    .halt_in     (halt_state[6]),
    .ts_value    (ts_value[2]),
    .ts_sync     (ts_sync[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  rtu_slice u_slice7 (
    .clk_trace   (clk_trace),
    .rst_n       (column_rst_n[3]),
    .rec_valid   (rec7_valid),
    .rec_data    (rec7_data),
    .halt_req    (halt_req[7]),
    .drain_data  (drain_data[7]),
    .drain_valid (drain_valid[7]),
    .drain_last  (drain_last[7]),
    .drain_lines (drain_lines[7]),
    .drain_grant (drain_grant[7]),
    .reg_valid   (reg_valid[7]),
    .reg_write   (reg_write[3]),
    .reg_addr    (reg_address[3]),
    .reg_wdata   (reg_write_data[3]),
    .reg_rvalid  (reg_rvalid[7]),
    .reg_rdata   (reg_rdata[7]),
    .bp_hit      (bp_hit[7]),
    .halt_in     (halt_state[7]),
    .ts_value    (ts_value[3]),
    .ts_sync     (ts_sync[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[33:32] = 2'b00;

endmodule
