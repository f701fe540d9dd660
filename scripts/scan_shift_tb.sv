// ------------------------------------------------------------------
// scan_shift_tb.sv
// Shift test of the scan chains of a netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  import scan_chains_pkg::*;

  localparam int      PATTERN = 256;
  localparam int      CYCLES  = LONGEST + PATTERN + 4;
  localparam realtime PERIOD  = 10.0;

  logic [CLOCKS-1:0] clk = '0;
  logic [WIDTH-1:0]  scan_in = '0;
  logic [WIDTH-1:0]  scan_out;

  scan_dut u_scan_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  bit   sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // cycle at which a chain's input reappears, or -1
  function automatic int arrival(int chain, bit invert);
    for (int delay = 0; delay + PATTERN <= CYCLES; delay++) begin
      automatic int wrong = 0;
      for (int cycle = delay; cycle < delay + PATTERN && wrong == 0; cycle++)
        wrong += seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert);
      if (wrong == 0)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    automatic logic [15:0] lfsr [CHAINS];
    automatic int          failures = 0;
    automatic int          flops = 0;

    // patterns
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ 16'(INDEX[chain] * 16'h1F35);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = lfsr[chain][0];
        lfsr[chain] = {1'b0, lfsr[chain][15:1]} ^ (lfsr[chain][0] ? 16'hB400 : 16'h0000);
      end
    end

    // One clock runs at a time and shifts its own chains, so a register
    // of another clock in a chain breaks that chain's pattern.
    for (int phase = 0; phase < CLOCKS; phase++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (CLOCK[chain] == phase) begin
            seen[chain][cycle] = scan_out[INDEX[chain]];
            scan_in[INDEX[chain]] = sent[chain][cycle];
          end
        end
        #(PERIOD / 2) clk[phase] = 1'b1;
        #(PERIOD / 2) clk[phase] = 1'b0;
      end
    end

    // compare after each chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int delay;

      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + PATTERN; cycle++) begin
        wrong   += seen[chain][cycle] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);
        unknown += $isunknown(seen[chain][cycle]);
      end
      flops += LENGTH[chain];
      delay = arrival(chain, INVERT[chain]);
      if (wrong == 0) begin
        $display("chain %0d: %0d flip-flops, pattern arrived after %0d cycles", INDEX[chain], LENGTH[chain], delay);
      end else begin
        failures++;
        if (delay >= 0)
          $display("chain %0d: %0d flip-flops, pattern arrived after %0d cycles", INDEX[chain], LENGTH[chain], delay);
        else if (arrival(chain, !INVERT[chain]) >= 0)
          $display("chain %0d: %0d flip-flops, pattern arrived inverted after %0d cycles",
                   INDEX[chain], LENGTH[chain], arrival(chain, !INVERT[chain]));
        else
          $display("chain %0d: %0d flip-flops, pattern never arrived (%0d of %0d bits wrong, %0d unknown)",
                   INDEX[chain], LENGTH[chain], wrong, PATTERN, unknown);
      end
    end

    if (failures > 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains lost the pattern", failures, CHAINS);
      $fatal(1, "scan chains broken");
    end
    $display("scan-shift: PASS, %0d chains, %0d flip-flops, %0d bits each, shift period %0.1f ns",
             CHAINS, flops, PATTERN, PERIOD);
    $finish;
  end

endmodule
