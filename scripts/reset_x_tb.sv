// ------------------------------------------------------------------
// reset_x_tb.sv
// Unknown control outputs after reset, four-state
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_x_tb;

  import rtu_pkg::*;

  localparam realtime TRACE_PERIOD  = 0.888;
  localparam realtime FABRIC_PERIOD = 1.0;
  localparam int      RESET_CYCLES  = 10;
  localparam int      CYCLES        = 480;
  localparam int      WORD_TIMEOUT  = 64;

  // ================================================================
  // Design
  // ================================================================

  logic        clk_trace = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_trace_n = 1'b0;
  logic        rst_fabric_n = 1'b0;

  logic [SLICES-1:0][3:0]    rec_valid = '0;
  logic [SLICES-1:0][1031:0] rec_data = '0;
  logic [SLICES-1:0]         halt_req;

  logic        cfg_in_valid = 1'b0;
  logic [31:0] cfg_in_data = '0;
  logic        cfg_in_ready;
  logic        cfg_out_valid;
  logic [31:0] cfg_out_data;
  logic        cfg_out_ready = 1'b1;

  logic         trace_valid;
  logic [255:0] trace_data;
  logic         trace_ready = 1'b1;

  logic [33:0] scan_out;

  always #(TRACE_PERIOD / 2) clk_trace = ~clk_trace;
  always #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;

  wickham_rtu dut (
    .clk_trace     (clk_trace),
    .rst_trace_n   (rst_trace_n),
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .rec0_valid    (rec_valid[0]),
    .rec0_data     (rec_data[0]),
    .rec1_valid    (rec_valid[1]),
    .rec1_data     (rec_data[1]),
    .rec2_valid    (rec_valid[2]),
    .rec2_data     (rec_data[2]),
    .rec3_valid    (rec_valid[3]),
    .rec3_data     (rec_data[3]),
    .rec4_valid    (rec_valid[4]),
    .rec4_data     (rec_data[4]),
    .rec5_valid    (rec_valid[5]),
    .rec5_data     (rec_data[5]),
    .rec6_valid    (rec_valid[6]),
    .rec6_data     (rec_data[6]),
    .rec7_valid    (rec_valid[7]),
    .rec7_data     (rec_data[7]),
    .halt_req      (halt_req),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_ready (cfg_out_ready),
    .trace_valid   (trace_valid),
    .trace_data    (trace_data),
    .trace_ready   (trace_ready),
    .scan_en       (1'b0),
    .scan_in       (34'd0),
    .scan_out      (scan_out)
  );

  // slice outputs that reach the ports only through top logic
  logic [SLICES-1:0]                  drain_valid;
  logic [SLICES-1:0]                  reg_rvalid;
  logic [SLICES-1:0][COMPARATORS-1:0] bp_hit;

  assign drain_valid = {dut.u_slice7.drain_valid, dut.u_slice6.drain_valid, dut.u_slice5.drain_valid,
                        dut.u_slice4.drain_valid, dut.u_slice3.drain_valid, dut.u_slice2.drain_valid,
                        dut.u_slice1.drain_valid, dut.u_slice0.drain_valid};
  assign reg_rvalid  = {dut.u_slice7.reg_rvalid, dut.u_slice6.reg_rvalid, dut.u_slice5.reg_rvalid,
                        dut.u_slice4.reg_rvalid, dut.u_slice3.reg_rvalid, dut.u_slice2.reg_rvalid,
                        dut.u_slice1.reg_rvalid, dut.u_slice0.reg_rvalid};
  assign bp_hit      = {dut.u_slice7.bp_hit, dut.u_slice6.bp_hit, dut.u_slice5.bp_hit,
                        dut.u_slice4.bp_hit, dut.u_slice3.bp_hit, dut.u_slice2.bp_hit,
                        dut.u_slice1.bp_hit, dut.u_slice0.bp_hit};

  // ================================================================
  // Unknown outputs
  // ================================================================

  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_samples = 0;
  int responses = 0;
  int beats = 0;
  logic [SLICES-1:0] halted = '0;

  task automatic report_unknown(string name, string value);
    unknown_samples++;
    if (unknown_samples <= 10)
      $display("%0.3f ns: %s is unknown (%s)", $realtime, name, value);
  endtask

  always @(negedge clk_trace) begin
    if (checking) begin
      checked_cycles++;
      if ($isunknown(cfg_in_ready))  report_unknown("cfg_in_ready", $sformatf("%b", cfg_in_ready));
      if ($isunknown(cfg_out_valid)) report_unknown("cfg_out_valid", $sformatf("%b", cfg_out_valid));
      if ($isunknown(halt_req))      report_unknown("halt_req", $sformatf("%b", halt_req));
      if ($isunknown(drain_valid))   report_unknown("slice drain_valid", $sformatf("%b", drain_valid));
      if ($isunknown(reg_rvalid))    report_unknown("slice reg_rvalid", $sformatf("%b", reg_rvalid));
      if ($isunknown(bp_hit))        report_unknown("slice bp_hit", $sformatf("%b", bp_hit));
      responses += cfg_out_valid === 1'b1 && cfg_out_ready;
      halted |= halt_req & ~{SLICES{$isunknown(halt_req)}};
    end
  end

  always @(negedge clk_fabric) begin
    if (checking) begin
      if ($isunknown(trace_valid)) report_unknown("trace_valid", $sformatf("%b", trace_valid));
      beats += trace_valid === 1'b1 && trace_ready;
    end
  end

  // ================================================================
  // Stimulus
  // ================================================================

  int stalled_words = 0;

  task automatic send_word(logic [31:0] word);
    int waited = 0;
    @(negedge clk_trace);
    cfg_in_valid = 1'b1;
    cfg_in_data  = word;
    do begin
      @(posedge clk_trace);
      waited++;
    end while (cfg_in_ready !== 1'b1 && waited < WORD_TIMEOUT);
    stalled_words += cfg_in_ready !== 1'b1;
    @(negedge clk_trace);
    cfg_in_valid = 1'b0;
  endtask

  task automatic read_register(int target, int address);
    send_word({1'b0, 3'b000, 4'(target), 16'h0000, 8'(address)});
  endtask

  task automatic write_register(int target, int address, logic [31:0] data);
    send_word({1'b1, 3'b000, 4'(target), 16'h0000, 8'(address)});
    send_word(data);
  endtask

  localparam int TOP = 8;
  localparam int READS = 1 + SLICES + 1;

  initial begin
    // both resets from an unknown start
    repeat (RESET_CYCLES) @(posedge clk_fabric);
    rst_fabric_n = 1'b1;
    repeat (3) @(posedge clk_trace);
    #(TRACE_PERIOD / 4) rst_trace_n = 1'b1;
    checking = 1'b1;
    repeat (4) @(posedge clk_trace);

    // one read of each slice and the top
    read_register(TOP, 8'h00);
    for (int slice = 0; slice < SLICES; slice++)
      read_register(slice, 8'h00);

    // Comparator 0 takes every lane with the trigger action. Its mask
    // resets to 0 and compares no bit, so every valid record hits.
    for (int slice = 0; slice < SLICES; slice++) begin
      write_register(slice, 8'h14, 32'h0000_02F0);
      write_register(slice, 8'h00, 32'h0000_0001);
    end

    // each core halted by its own slice
    for (int core = 0; core < SLICES; core++)
      write_register(TOP, 8'h10 + 2 * core + (core >= 4), 32'(1) << (8 * (core % 4)));

    // Records on every lane. The halts that follow flush them into bursts.
    repeat (8) @(posedge clk_trace);
    @(negedge clk_trace);
    for (int slice = 0; slice < SLICES; slice++) begin
      rec_valid[slice] = 4'hF;
      for (int lane = 0; lane < LANES; lane++)
        rec_data[slice][RECORD_BITS * lane +: RECORD_BITS] = RECORD_BITS'(48'h0000_8000_0000 + 4 * (4 * slice + lane));
    end
    repeat (2) @(negedge clk_trace);
    rec_valid = '0;

    // resume every core
    repeat (40) @(posedge clk_trace);
    write_register(TOP, 8'h04, 32'h0000_00FF);
    read_register(TOP, 8'h04);

    while (checked_cycles < CYCLES)
      @(posedge clk_trace);

    $display("reset-x: %0d cycles after reset, %0d unknown samples, %0d responses of %0d reads, halts %b, %0d trace beats",
             checked_cycles, unknown_samples, responses, READS, halted, beats);
    if (unknown_samples > 0) begin
      $display("reset-x: FAIL, control outputs unknown after reset");
      $fatal(1, "unknown control outputs");
    end
    if (stalled_words > 0 || responses != READS || halted != '1 || beats == 0) begin
      $display("reset-x: FAIL, the stimulus did not reach every output (%0d words not taken)", stalled_words);
      $fatal(1, "stimulus incomplete");
    end
    $display("reset-x: PASS");
    $finish;
  end

endmodule
