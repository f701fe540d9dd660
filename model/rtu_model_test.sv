// ------------------------------------------------------------------
// rtu_model_test.sv
// Round-trip self-test of the reference model
// ------------------------------------------------------------------

module rtu_model_test;
  import rtu_model_pkg::*;

  int errors;
  int seed;

  function automatic bit [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  // sizes from 2 to 35 bytes, with junk in absent fields
  function automatic record_t random_record(bit [47:0] last_pc, bit [47:0] last_address);
    record_t value;
    int      shape;
    value          = record_t'({random64(), random64(), random64(), random64(), random64()});
    shape          = $urandom_range(0, 9);
    value.pc       = shape < 6 ? last_pc + 48'($urandom_range(1, 8) * 4) : 48'(random64());
    value.rw_valid = $urandom_range(0, 2) == 0;
    value.st_be    = $urandom_range(0, 3) == 0 ? 8'($urandom_range(1, 255)) : 8'h00;
    if ($urandom_range(0, 1) == 1)
      value.st_addr = last_address + 48'($urandom_range(0, 64) * 8);
    value.exc_valid = $urandom_range(0, 15) == 0;
    value.interrupt = $urandom_range(0, 15) == 0;
    return value;
  endfunction

  // four records that take exactly total bytes against the bases of coder
  function automatic void exact_lanes(rtu_encoder coder, int total, ref lane_t lanes[4]);
    int lengths[4];
    int left;
    forever begin
      left = total;
      for (int l = 0; l < 3; l++) begin
        lengths[l] = $urandom_range(0, 3) == 0 ? $urandom_range(12, 17) : $urandom_range(3, 8);
        left -= lengths[l];
      end
      lengths[3] = left;
      if ((left >= 3 && left <= 8) || (left >= 12 && left <= 17))
        break;
    end
    for (int l = 0; l < 4; l++) begin
      bit [47:0] delta;
      int        bytes;
      lanes[l].record           = record_t'({random64(), random64(), random64(), random64(), random64()});
      lanes[l].record.rw_valid  = lengths[l] >= 12;
      lanes[l].record.st_be     = '0;
      lanes[l].record.exc_valid = 0;
      lanes[l].record.interrupt = 0;
      bytes = lengths[l] - (lanes[l].record.rw_valid ? 11 : 2);
      delta = 48'(random64()) & ((48'd1 << (8 * bytes)) - 1);
      delta[8 * (bytes - 1)] = 1'b1;
      lanes[l].record.pc = coder.pc_base ^ delta;
      lanes[l].valid     = 1;
      coder.update(lanes[l].record);
    end
  endfunction

  task automatic check(bit condition, string text);
    if (!condition) begin
      errors++;
      if (errors < 20)
        $display("MODEL FAIL: %s", text);
    end
  endtask

  // decoded events against the writer's own, in order and at equal positions
  function automatic int compare_events(rtu_writer_model writer, rtu_decoder decoder, bit quiet);
    int mismatches;
    int d;
    trace_event_t expected;
    trace_event_t seen;
    mismatches = decoder.errors.size();
    d = 0;
    for (int e = 0; e < writer.events.size(); e++) begin
      expected = writer.events[e];
      if (expected.kind == EVENT_PAD)
        continue;
      if (d >= decoder.events.size()) begin
        mismatches++;
        break;
      end
      seen = decoder.events[d];
      d++;
      if (seen.kind != expected.kind || longint'(seen.line) * 32 + seen.offset != expected.position
          || (seen.kind == EVENT_RECORD && (seen.record != expected.record || seen.length != expected.length
                                             || seen.pc_bytes != expected.pc_bytes))
          || (seen.kind == EVENT_OVERFLOW && seen.count != expected.count)
          || (seen.kind == EVENT_TIMESTAMP && seen.value != expected.value)) begin
        if (!quiet && mismatches < 5)
          $display("  expected %s, decoded %s", event_text(expected), event_text(seen));
        mismatches++;
      end
    end
    if (d != decoder.events.size())
      mismatches++;
    return mismatches;
  endfunction

  function automatic int records_before(rtu_writer_model writer, int last);
    int count;
    count = 0;
    for (int e = 0; e < last; e++)
      if (writer.events[e].kind == EVENT_RECORD)
        count++;
    return count;
  endfunction

  initial begin
    rtu_encoder      encoder;
    rtu_decoder      decoder;
    rtu_writer_model writer;
    rtu_decoder      bad;
    byte_t           bytes[$];
    record_t         records[$];
    lane_t           lanes[4];
    bit [47:0]       last_pc;
    bit [47:0]       last_address;
    int              index;
    int              max_residue;
    int              lines_before;
    int              lines_after;
    int              fit_failures;
    byte_t           ring_bytes[$];

    errors = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // encoder and decoder alone
    encoder = new();
    decoder = new();
    encoder.encode_sync(bytes);
    last_pc      = 48'h4000_1000;
    last_address = 48'h7fff_0000;
    for (int i = 0; i < 4000; i++) begin
      record_t value;
      int      start_size;
      value  = random_record(last_pc, last_address);
      start_size = bytes.size();
      if (i == 2000)
        encoder.restart();
      if (i == 2000)
        encoder.encode_sync(bytes);
      start_size = bytes.size();
      check(encoder.record_length(value) >= 2 && encoder.record_length(value) <= 35,
            $sformatf("record length %0d", encoder.record_length(value)));
      begin
        int length;
        length = encoder.record_length(value);
        encoder.encode(value, bytes);
        check(bytes.size() - start_size == length, "encoded length differs from record_length");
      end
      records.push_back(canonical(value));
      last_pc = value.pc;
      if (value.st_be != 0)
        last_address = value.st_addr;
    end
    decode_stream(bytes, decoder);
    check(decoder.errors.size() == 0, "decoder errors on a clean stream");
    begin
      int r;
      r = 0;
      foreach (decoder.events[e])
        if (decoder.events[e].kind == EVENT_RECORD) begin
          check(r < records.size() && decoder.events[e].record == records[r],
                $sformatf("record %0d differs", r));
          r++;
        end
      check(r == records.size(), $sformatf("%0d records decoded of %0d", r, records.size()));
    end
    $display("encoder round trip: %0d records, %0d bytes", records.size(), bytes.size());

    // writer, with overflow, flushes, stops and timestamps
    for (int run = 0; run < 6; run++) begin
      writer = new();
      writer.keep_stream = 1;
      writer.start(run % 2);
      if (run >= 4) begin
        writer.comparators[1].select  = 0;
        writer.comparators[1].mask    = 64'hffff_ffff_ffff;
        writer.comparators[1].value   = 64'h0000_dead_beef;
        writer.comparators[1].lanes   = 4'hf;
        writer.comparators[1].stop    = 1;
      end
      index       = 0;
      max_residue = 0;
      fit_failures = 0;
      for (int cycle = 0; cycle < 3000 && !writer.ring_stopped; cycle++) begin
        int  density;
        bit  quiet_before;
        bit  flush_now;
        density      = (cycle / 200) % 4;
        quiet_before = 0;
        for (int l = 0; l < 4; l++) begin
          lanes[l].valid  = density == 0 ? ($urandom_range(0, 3) == 0) : ($urandom_range(0, 3) < density);
          lanes[l].record = random_record(last_pc, last_address);
          if (density == 3 && $urandom_range(0, 4) == 0) begin
            lanes[l].record.pc       = 48'(random64()) | 48'h8000_0000_0000;
            lanes[l].record.rw_valid = 1;
            lanes[l].record.st_be    = 8'hff;
            lanes[l].record.st_addr  = 48'(random64()) | 48'h8000_0000_0000;
            lanes[l].record.exc_valid = 1;
          end
          lanes[l].index  = index;
          if (lanes[l].valid) begin
            index++;
            last_pc = lanes[l].record.pc;
          end
        end
        if (run >= 4 && cycle == 1500) begin
          lanes[2].valid      = 1;
          lanes[2].record.pc  = 48'h0000_dead_beef;
        end
        lines_before = writer.lines_of_writer.size();
        flush_now    = $urandom_range(0, 150) == 0;
        writer.cycle(lanes, cycle, flush_now, $urandom_range(0, 90) == 0, 48'(cycle));
        lines_after = writer.lines_of_writer.size();
        check(lines_after - lines_before <= 1, "more than one line in a cycle");
        check(writer.residue <= 64, $sformatf("residue %0d", writer.residue));
        if (writer.residue > max_residue)
          max_residue = writer.residue;
      end
      // bytes placed after a stop line never reach the ring
      ring_bytes = writer.stream;
      if (writer.ring_stopped)
        ring_bytes = writer.stream[0 : writer.writer_line * 32 - 1];
      decoder = new();
      decode_stream(ring_bytes, decoder);
      check(compare_events(writer, decoder, 0) == 0, $sformatf("writer run %0d: events differ", run));
      check(writer.stream.size() == writer.lines_of_writer.size() * 32 + writer.residue,
            $sformatf("writer run %0d: %0d bytes against %0d lines", run, writer.stream.size(),
                      writer.lines_of_writer.size()));
      if (run >= 4)
        check(writer.ring_stopped && writer.stop_valid, "stop did not end the ring");
      $display("writer run %0d: %0d written, %0d dropped, %0d lines, residue max %0d%s", run,
               writer.records_written, writer.records_dropped, writer.lines_of_writer.size(), max_residue,
               writer.ring_stopped ? ", stopped" : "");

      // a corrupted copy must be caught
      bad = new();
      begin
        byte_t damaged[$];
        damaged = ring_bytes;
        damaged[damaged.size() / 2] = damaged[damaged.size() / 2] ^ 8'h10;
        decode_stream(damaged, bad);
      end
      check(compare_events(writer, bad, 1) != 0, $sformatf("writer run %0d: a damaged byte went unseen", run));
    end

    // any record of up to 35 bytes fits after a cycle with no chunk
    writer = new();
    writer.start(1);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      int dropped_before;
      for (int l = 0; l < 4; l++) begin
        lanes[l].valid  = 0;
        lanes[l].record = '0;
      end
      if (cycle % 2 == 0) begin
        for (int l = 0; l < 4; l++) begin
          lanes[l].valid  = $urandom_range(0, 1);
          lanes[l].record = random_record(last_pc, last_address);
        end
        writer.cycle(lanes, cycle, 0, 0, '0);
      end else begin
        writer.cycle(lanes, cycle, 0, 0, '0);
        lanes[0].valid            = 1;
        lanes[0].record           = random_record(last_pc, last_address);
        lanes[0].record.pc        = 48'(random64()) | 48'h8000_0000_0000;
        lanes[0].record.rw_valid  = 1;
        lanes[0].record.st_be     = 8'h0f;
        lanes[0].record.st_addr   = 48'(random64()) | 48'h8000_0000_0000;
        lanes[0].record.interrupt = 1;
        dropped_before = writer.records_dropped;
        writer.cycle(lanes, cycle, 0, 0, '0);
        cycle++;
        if (writer.records_dropped != dropped_before)
          fit_failures++;
      end
    end
    check(fit_failures == 0, $sformatf("%0d large records dropped after a quiet cycle", fit_failures));

    // records of exactly 32 bytes a cycle are never cut, whatever sync and
    // timestamp packets wait, and every sync packet starts a decode
    writer = new();
    writer.keep_stream = 1;
    writer.start(0);
    max_residue = 0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      rtu_encoder trial;
      trial = writer.encoder.copy();
      exact_lanes(trial, 32, lanes);
      writer.cycle(lanes, cycle, 0, cycle % 64 == 0, 48'(cycle));
      if (writer.residue > max_residue)
        max_residue = writer.residue;
    end
    check(writer.records_dropped == 0, $sformatf("%0d records of 32 bytes a cycle dropped", writer.records_dropped));
    check(max_residue <= 64, $sformatf("residue %0d at 32 bytes a cycle", max_residue));
    decoder = new();
    decode_stream(writer.stream, decoder);
    check(compare_events(writer, decoder, 0) == 0, "32 bytes a cycle: events differ");
    begin
      int syncs;
      syncs = 0;
      foreach (writer.events[e])
        if (writer.events[e].kind == EVENT_SYNC) begin
          rtu_decoder alone;
          byte_t      tail[$];
          int         records;
          alone = new();
          tail  = writer.stream[writer.events[e].position : writer.stream.size() - 1];
          decode_stream(tail, alone);
          records = 0;
          foreach (alone.events[d])
            if (alone.events[d].kind == EVENT_RECORD)
              records++;
          check(alone.errors.size() == 0 && records == writer.records_written - records_before(writer, e),
                $sformatf("decode from the sync packet at %0d", writer.events[e].position));
          syncs++;
        end
      $display("32 bytes a cycle: %0d records, %0d lines, residue max %0d, %0d sync packets", writer.records_written,
               writer.lines_of_writer.size(), max_residue, syncs);
    end

    // nor whatever flushes come
    writer = new();
    writer.keep_stream = 1;
    writer.start(0);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      rtu_encoder trial;
      trial = writer.encoder.copy();
      exact_lanes(trial, 32, lanes);
      writer.cycle(lanes, cycle, cycle % 97 == 50, cycle % 64 == 0, 48'(cycle));
      check(writer.residue <= 64, $sformatf("residue %0d after flushes at 32 bytes a cycle", writer.residue));
    end
    check(writer.records_dropped == 0,
          $sformatf("%0d records of 32 bytes a cycle dropped around flushes", writer.records_dropped));
    decoder = new();
    decode_stream(writer.stream, decoder);
    check(compare_events(writer, decoder, 0) == 0, "32 bytes a cycle with flushes: events differ");

    // the lanes shown in a cycle after halt_req is high are not taken
    writer = new();
    writer.start(1);
    begin
      int written;
      lanes[0].valid  = 1;
      lanes[0].record = random_record(last_pc, last_address);
      for (int l = 1; l < 4; l++)
        lanes[l].valid = 0;
      writer.cycle(lanes, 0, 0, 0, '0);
      written = writer.records_written;
      writer.comparators[0] = '{value: 64'(lanes[0].record.pc), mask: 64'hffff_ffff_ffff, select: 3'd0,
                                lanes: 4'hf, stop: 1, trigger: 0};
      writer.halted_before = 1;
      for (int cycle = 1; cycle < 20; cycle++)
        writer.cycle(lanes, cycle, 0, 0, '0);
      writer.halted_before = 0;
      check(writer.records_written == written && !writer.ring_stopped,
            "lanes of a halted core were traced or compared");
    end

    // a stream halt flush while the other half is ready leaves a close pending
    writer = new();
    writer.start(0);
    for (int cycle = 0; writer.line_now < 276; cycle++) begin
      rtu_encoder trial;
      trial = writer.encoder.copy();
      exact_lanes(trial, 30, lanes);
      writer.cycle(lanes, cycle, 0, 0, '0);
    end
    check(writer.half_ready[0] && writer.ready_last_block[0] == 15, "half A not ready after line 255");
    for (int l = 0; l < 4; l++)
      lanes[l].valid = 0;
    writer.cycle(lanes, 0, 1, 0, '0);
    for (int cycle = 0; cycle < 4; cycle++)
      writer.cycle(lanes, cycle, 0, 0, '0);
    check(writer.close_pending && writer.line_now / 256 == 1 && writer.residue == 0,
          $sformatf("halt flush with half A ready: pending %0d, line %0d", writer.close_pending, writer.line_now));
    writer.half_drained(0);
    writer.cycle(lanes, 0, 0, 0, '0);
    check(!writer.close_pending && writer.line_now == 0 && writer.half_ready[1] && writer.ready_last_block[1] == 17,
          $sformatf("pending close after half A drained: pending %0d, line %0d, half B ready %0d, last block %0d",
                    writer.close_pending, writer.line_now, writer.half_ready[1], writer.ready_last_block[1]));

    // A flush at line 255 whose padded lines spill into half B goes on
    // after them, and a disable's spilled line closes half B too.
    for (int disabling = 0; disabling < 2; disabling++) begin
      int sizes[3];
      sizes  = '{28, 48, 44};
      writer = new();
      writer.next_line = 252;
      writer.start(0);
      for (int cycle = 0; cycle < 3; cycle++) begin
        rtu_encoder trial;
        trial = writer.encoder.copy();
        exact_lanes(trial, sizes[cycle], lanes);
        writer.cycle(lanes, cycle, 0, 0, '0);
      end
      check(writer.line_now == 255 && writer.residue == 44,
            $sformatf("spill set-up: line %0d, residue %0d", writer.line_now, writer.residue));
      if (disabling) begin
        writer.disable_trace(3);
        check(writer.next_line == 0 && writer.half_ready[0] && writer.half_ready[1]
              && writer.ready_last_block[1] == 16 && writer.lines_of_writer[writer.lines_of_writer.size() - 1] / 256 == 1,
              $sformatf("disable spilled into half B: next line %0d, half A ready %0d, half B ready %0d", writer.next_line,
                        writer.half_ready[0], writer.half_ready[1]));
      end else begin
        rtu_encoder trial;
        trial = writer.encoder.copy();
        exact_lanes(trial, 32, lanes);
        writer.cycle(lanes, 3, 1, 0, '0);
        for (int l = 0; l < 4; l++)
          lanes[l].valid = 0;
        for (int cycle = 4; cycle < 8; cycle++)
          writer.cycle(lanes, cycle, 0, 0, '0);
        check(writer.line_now == 258 && writer.half_ready[0] && !writer.half_ready[1] && writer.records_dropped == 0,
              $sformatf("flush spilled into half B: line %0d, half A ready %0d, half B ready %0d, %0d dropped",
                        writer.line_now, writer.half_ready[0], writer.half_ready[1], writer.records_dropped));
      end
    end

    // records after a stop hit are placed while its lines leave, and
    // reach no line of the ring
    writer = new();
    writer.start(1);
    begin
      int written;
      for (int cycle = 0; cycle < 200; cycle++) begin
        rtu_encoder trial;
        trial = writer.encoder.copy();
        exact_lanes(trial, 32, lanes);
        if (cycle == 100)
          writer.comparators[0] = '{value: 64'(lanes[3].record.pc), mask: 64'hffff_ffff_ffff, select: 3'd0,
                                    lanes: 4'hf, stop: 1, trigger: 0};
        if (cycle == 101)
          written = writer.records_written;
        writer.cycle(lanes, cycle, 0, 0, '0);
      end
      check(writer.ring_stopped && writer.records_dropped == 0 && writer.records_written == written,
            $sformatf("stop at 32 bytes a cycle: stopped %0d, %0d dropped, %0d written after it", writer.ring_stopped,
                      writer.records_dropped, writer.records_written - written));
    end

    if (errors == 0)
      $display("MODEL PASS");
    else
      $display("MODEL FAIL: %0d errors", errors);
    $finish;
  end

endmodule
