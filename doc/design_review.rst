.. ------------------------------------------------------------------
.. design_review.rst
.. Design review findings and their tests
.. ------------------------------------------------------------------

=========================
Wickham-RTU design review
=========================

1 Scope
=======

The architecture plan was reviewed before design work, and the
specification that replaced it was reviewed again before its RTL was
finished, each time by readers who had no part in it and had only the
requirements and the document under review. Each finding below was shown
with a failing case. Runs named ``test=...`` are runs of the top-level
testbench, listed in its README.

2 Architecture plan
===================

The findings on the architecture plan are listed below.

====  =========================================  ========  ==============================================  ==========================================
Id    Failing case                               Severity  Fix                                             Test or run
====  =========================================  ========  ==============================================  ==========================================
R1    16-line burst of 17 beats against an       high      per-beat credits for one free entry, 16-entry   ``test=fifo`` (beats per nanosecond, FIFO
      8-entry FIFO granted per burst                       FIFO                                            overflow assertion)
R2    writer enters a half at line 246 while     high      overtaken lines sent as pad lines, counted in   ``test=stream``; SRAM wrapper assertion
      lines 240 to 255 are draining                        the next header                                 against a read and a write in one cycle
R3    a 34 to 36 byte record never fits a        high      48-byte residue and room, base kept across an   ``test=records``, ``test=random``
      32-byte chunk                                        overflow
R4    circular stop at line 300 after a wrap     high      16-line blocks with a sync packet and a side    ``test=circular``
      leaves 41% of the ring undecodable                   table
R5    ``rst_fabric_n`` one cycle after a grant   high      hold handshake on both FIFO sides, in-flight    ``test=reset_fabric``, ``test=reset_trace``
      breaks the framing                                   lines discarded and counted, header first
R6    low-rate stream with a halt never drains   high      flush on halt, disable and ``CTRL.flush``       ``test=flush``
      the breakpoint record
R7    cell counts taken before port buffers,     medium    ``COMPARATORS`` set from the first placement,   first placement of both levels in runs/
      tree and repair                                      planned sizes corrected
R8    output bandwidth ratio misstated           low       corrected                                       ``test=workload`` (output rate)
====  =========================================  ========  ==============================================  ==========================================

3 Specification
===============

The findings on the specification are listed below. The fixes are in
the specification as it now stands.

====  =========================================  ========  ==============================================  ==========================================
Id    Failing case                               Severity  Fix                                             Test or run
====  =========================================  ========  ==============================================  ==========================================
S1    burst at column 3 followed by one at       high      next burst's first grant waits for the          ``test=workload``, ``test=stream``
      column 0 collides on the bus                         difference of round trips
S2    1-line burst, controller sees the old      high      slice's ``drain_lines`` ignored for its round   ``test=workload``, ``test=circular``
      ``drain_lines`` and grants again                     trip plus 2 cycles after a first grant
S3    fabric reset mid-burst, hold ends before   high      beats of a burst started before the hold are    ``test=reset_fabric``
      the burst, lines written before a header             discarded to its last beat
S4    trace reset with a burst half sent on      high      read side completes the burst with pad lines    ``test=reset_trace``
      ``trace_data``
S5    stop hit with r = 48 drops the trigger     high      flush cycles keep the usual room, residue       ``test=circular``, ``test=flush``
      record (flush room 16)                               padded afterwards
S6    four 8-byte records a cycle overflow       medium    sustained limit stated; superseded by T2,       ``test=workload`` (26 to 32 bytes a cycle),
      once a block                                         which takes 32 bytes a cycle without loss       ``test=sync``
S7    two-line flush at line 255 leaves the      medium    the flush closes the half it began in and the   ``test=flush``
      writer's position undefined                          writer continues after the spill
S8    empty flush writes a pad line and closes   medium    an empty flush writes nothing, requests while   ``test=flush``
      an empty half                                        idle are dropped
S9    side-table entry of a ready block          medium    half dropped when the allocator enters it,      ``test=stream``
      rewritten before the drop                            before any write
S10   enter and sync of one block in one cycle   medium    the entry becomes valid                         ``test=circular``
S11   trace start mid-ring resends stale blocks  medium    circular starts, and starts after a circular    ``test=circular``, ``test=config``
                                                           trace, restart at line 0 and drop all
S12   first record after a start cannot be told  medium    bases 0 at a start, with a forced sync          ``test=records``
      from a 6-byte delta
S13   store base of a later lane not formed in   medium    none: only the first store lane takes a base    ``test=random``
      S1                                                   from earlier cycles, and S1 forms it
S14   overtaken pad lines decode as real zeros   medium    next header marks the first pad line of a cut   ``test=stream``
                                                           burst
S15   allocator loop misses 888 ps by 420 ps     medium    loop restructured (prefix sums for every base,  slice placement timing in runs/
      at the slow corner                                   registered sync flags, parallel candidates)
S16   stop in the allocator keeps the late       medium    stop moved to the ring's write-enable logic     ``test=circular``; the late change's own
      change out of the write-enable logic                                                                 sign-off
S17   ``STATUS`` blocks-ready field shows 0 for  low       field widened to six bits                       ``test=config``
      32 blocks
S18   read after write and a packet cut by a     low       requests in order, decoder takes a command      ``test=config``, ``test=reset_trace``
      reset unspecified                                    after a trace reset
S19   credit loop of column 3 about 20 cycles,   low       real drain rate stated (about 0.9 beats a       ``test=fifo``
      not 14                                               nanosecond from far columns)
S20   no minimum reset width, stopped fabric     low       3-cycle minimum with both clocks running,       ``test=reset_trace``, ``test=reset_fabric``
      clock holds the trace side                           FIFO lines at a hold not counted
S21   top ``clk_trace`` chain about four times   low       none: the scan port count is fixed; the chain   scan shift simulation
      a slice chain                                        shifts in about 60 us at 100 MHz
S22   floorplan, clocking, power and slice       medium    added to the specification from the first       first placement of both levels in runs/
      budgets missing                                      placement
====  =========================================  ========  ==============================================  ==========================================

4 Second review of the plan
===========================

A second reading of the plan against the requirements raised the cases
below. Each was run on the design as it then stood. Cases T1 to T3
failed and were fixed at their cause in the specification, the RTL and
the reference model. T4 to T6 passed, and the design was left alone.

====  =========================================  ==============  ===========================================  ==========================================
Id    Failing case                               Outcome         Fix or existing rule                         Test or run
====  =========================================  ==============  ===========================================  ==========================================
T1    a halted core's gated clock holds its      fixed           lanes ignored in the cycle after             ``test=flush`` (held record on a halting
      last records valid, so they are traced                     ``halt_req`` is high, for the trace and      comparator, 700-cycle halt)
      every cycle and hit again after a resume                   the comparators
T2    sync packets take room ahead of the        fixed           sync packets placed only in the room that    ``test=sync`` (four records of exactly 32
      records, so records of exactly 32 bytes                    the records leave; only a trace start's      bytes a cycle for 3,000 cycles)
      a cycle overflow after about 64 cycles                     first chunk is led by one
T3    a flush on halt moves the writer into a    fixed           the half stays open with a close pending     ``test=flush`` (halt near line 20 of half
      half that is not drained, losing its                       until the other half has drained             B with half A ready)
      lines although the core is halted
T4    a trace reset alone withdraws an offered   already         read side holds the offered line and         ``test=reset_trace`` (line 9 of 16 offered
      beat and breaks the output's framing       handled (S4)    completes the burst with pad lines           with ``trace_ready`` low through the reset)
T5    the fit of a cycle needs the residue of    already         allocator keeps the residue of its own       ``test=records`` (residue 32, then two
      the chunk still being formed               handled (S15)   decisions in S2, in one cycle                cycles of 48 bytes); residue bound in every
                                                                                                              run; slice timing in runs/
T6    comparators match fields that the record   already         a field hits only when present               ``test=config`` (store address with
      does not use                               handled         (specification, section 5.8)                 ``st_be`` 0, vector 0 on ordinary records)
====  =========================================  ==============  ===========================================  ==========================================

5 Centered-trigger change (revision 2)
======================================

The change that adds the centered trigger of revision 2 was reviewed
against the requirements, the whole specification and the interface
description, by a reader who had no part in it. The cycle claims of
section 5.10 were checked against the write-enable logic, the ring, the
allocator, the chunk stage and the slice registers of revision 1, which
the change reuses. Each case was worked from a hit record valid at the
slice pins in cycle 0, with the flush in cycle 2 and the stop line taken
by the ring in cycle 4 + j. The cases were a second stop hit, a hit near
a ``CTRL`` write that sets or clears bit 4, an opposite point across the
wrap, trace disable, ``CTRL.flush``, ``halt_in``, a halt and a reset of
either domain alone before the opposite point, a register access in the
first cycle after each reset, stream mode, the flush's padding against
``line_stop``, the registers and ready range after the stop with a
decode from them, a trace start after a centered stop, a hit before the
ring has wrapped, the side table at T and the block after it, overflow
on the way, and the revision check.

The findings are listed below. None of them changes the architecture of
the change, and all six were taken into the specification and the
interface description.

====  =========================================  ========  ==============================================  ==========================================
Id    Failing case                               Severity  Fix                                             Test or run
====  =========================================  ========  ==============================================  ==========================================
C1    A stop hit on the first chunk of a         medium    Taken with a better fix. The write-enable       test=center, case start_hit, run once
      circular trace with r + n = 32 (13-byte              logic keeps no mode register and reads          after a stream trace and once after a
      sync packet, 7-byte timestamp and 12                 ring_mode, which holds the new trace's mode     circular trace
      bytes of records) emits line 0 with                  from the cycle of ring_start on, so no cycle
      line_stop in the start cycle s, so                   judges a stop line by the previous trace's
      ring_start and the stop line reach the               mode, and one flop is saved. A capture in that
      write-enable logic together in cycle                 cycle wins over the clear, so P = 0 and
      s + 2. Rule 2 needs the trace's mode, but            T = 256.
      a mode register loaded at ring_start
      still holds the previous trace's mode
      (after a stream trace the hit stops the
      ring, after a circular one it is
      captured), and the clear of CAPTURE at
      the start meets its load.
C2    Side-table gate at T. With T = 271         medium    Taken with a better fix. Flags set when the     test=center, cases table_enter (T = 271,
      (T[3:0] = 15) and r = 40, the cycle that             ring takes T - 2 and T - 1 mark the next line.  r = 40) and table_sync (T = 263); slice
      takes line 270 carries the enter of block            An enter is then ignored by a registered flag   ECO timing run
      17 (third line of the window). With                  alone, which also holds whether T ends its
      T = 263, the cycle that takes 263 carries            block, and a sync write by a flag and
      a sync write for line 264. The text asks             chunk_offset[6:5], its distance in lines from
      for a compare of each write's line with              the line taken. The proposal's compare of the
      T + 1 and T + 2 in the cycle it arrives,             write's block with block(T) + 1 would still
      on the path from the S3 registers to the             have stood on the enable path. Ask for the ECO
      enables of the 32 clock-gated side-table             timing report of the side-table enables.
      entries, in a slice whose worst setup
      slack is 30.7 ps (run
      slice_signoff_review).
C3    The change gives no size for the ECO. A    medium    Taken. Section 5.10 gives 15 registers and      ECO run record of both levels (cells added
      count from 5.10 gives 13 flops (center,              about 113 cells (73 in the write-enable logic,  plus moved, from the ECO report), ECO
      capture valid, P, mode, delayed                      15 in the slice registers, about 25 of          sign-off of slice and top
      writer_active), about 40 gates for the T             repair), placed beside the write-enable logic
      compare, flags, rules and gating, about              outside the pair channels, the 11 new nets and
      22 for the CTRL bit 4 and CAPTURE read-              4 new branches, and the top's ID change at 0
      back, and about 20 scan and hold buffers,            cells.
      near 100 cells. The new nets
      (writer_active, center, ring_mode in, 10
      CAPTURE bits out) run into the macro
      channels that the requirements name as
      the pin-access risk, and the top's ID
      constant (bits 9:8 from 01 to 10) is not
      listed as a top change.
C4    Section 2.2 keeps four slice chains of     low       Taken. The chains may differ by one flop, and   scan shift simulation on the revision-2
      equal length, and the new registers join             section 2.2 gives 1,674, 1,674, 1,674 and       slice netlist
      them. Thirteen flops (or twelve, with the            1,673 for revision 2 against 1,670 each for
      mode taken from the drain) cannot be                 revision 1.
      shared equally among four chains.
C5    Section 5.10 says that a trace starting    low       Word the case as a capture in the first pass    test=center, cases first_pass (P = 88
      at line 0 which captures P below 256 has             of the ring (the ring has not wrapped since     after 88 lines), second_pass (P = 88 after
      not wrapped at T. Every circular trace               the start), and say that P of 256 or above in   600 lines), first_pass_high (P = 300)
      starts at line 0. A trace that wrote 600             the first pass follows the table.
      lines and captures P = 88 has wrapped,
      and its range follows the table (248
      lines before the trigger, from line 352),
      not the rule for the first pass.
C6    Second hit during the hold. With j = 2, a  low       State that a stop hit whose S2 cycle comes      test=center, cases second_hit_hold (j = 2,
      stop hit on records valid in cycles 0 and            while the first hit's flush lines leave makes   hits in cycles 0 and 1) and
      1 puts the second hit's S2 cycle in the              a stop line of its own after P, since chunks    second_hit_late (hit 40 lines after P)
      hold, where no chunk is placed. Its flush            are placed in those cycles, and that a line
      adds no line, and its mark falls on P                taken under rule 3 does not close the written
      again, so no second stop line exists and             range.
      the second trigger record is only counted
      by the overflow packet. Rule 3 and the
      second row of the interface table suggest
      a stop line of its own, and neither says
      that a second hit's line does not close
      the written range.
====  =========================================  ========  ==============================================  ==========================================

The following cases were worked and found to have one outcome each.

- ``CTRL`` write near a hit: the value held in cycle 4 + j governs, so a
  write with ``reg_valid`` in cycle t governs when t is at most 2 + j,
  and a write 16 cycles ahead at the pins always does.
- Trace disable near a hit: with t at most j the writer is idle in
  cycle 3 + j and the ring stops at P as in revision 1. With t = j + 1
  P is captured, and the disable's flush (or its stop without a line)
  ends writing, so ``STOP`` - ``CAPTURE`` (modulo 512) gives the
  lines after P.
- Opposite point across the wrap: P = 300 gives T = 44, the drain sees
  the wrap at line 0 and the range starts at line 48.
- ``CTRL.flush``, ``halt_in`` and overflow on the way: circular flushes
  pad and go on at the next line, their lines count among the 256, and
  overflow packets are placed as usual.
- A stop comparator that halts its own core: the writer moves only on
  ``ts_sync``, which takes up to about 1,170 timestamps to reach T,
  and never reaches it with ``TS_SYNC.shift`` at 0. The text states
  this.
- Trace reset alone clears the capture with the trace, a fabric reset
  alone leaves the capture and the writing to T running, and the first
  request after either reset reads ``CAPTURE`` and ``CTRL.center`` as
  the text states.
- Stream mode: the mode taken at the start decides, so a stop hit stops
  the ring and ``CAPTURE`` stays 0.
- Padding and ``line_stop``: for r + n of 32, 33 to 64 and 65 to 80 the
  allocator marks the last of one, two or three lines, which matches
  the table for j, and every such line holds a byte of the hit cycle's
  chunk.
- Decode after a centered stop: ``CAPTURE`` gives P, ``STOP`` gives T,
  and the range runs from block(T) + 1 (entry from the earlier pass)
  through T with 497 + P[3:0] lines. A decoder starts at the first
  burst whose header has a valid sync entry and finds the trigger among
  the last records that end in P. Line P + 1 starts on a packet
  boundary, with an overflow packet first when records were held.
- Hit before the ring has wrapped: P = 88 in the first pass gives a
  range from line 0 to T = 344.
- Side table at T: the block after T's block keeps its entry, and T's
  block is valid only with a sync packet that starts at or before T,
  which the decoder discards when it runs past T.
- Trace start after a centered stop: a disable and an enable are
  needed, the disable's stop line meets a stopped ring and is ignored,
  and the start waits for an empty window.
- Revisions: ``ID[15:8]`` reads 1 or 2, and ``CTRL`` bit 4 reads back
  only in revision 2.

6 SRAM clock gates (release 1.1)
================================

The clock gate in front of each ring SRAM (specification, sections
13.1 and 16) was specified before its RTL and flow scripts were
committed. Two readers who had no part in the change reviewed that text
with only the specification and the requirements, and worked the
library's tables for the cells involved. Both earlier findings on the
plan of this change are answered as the following table shows.

====  =========================================  ==============================================  ==========================================
Id    Failing case                               Answer in the specification                     Test or run
====  =========================================  ==============================================  ==========================================
P1    ICGx1 into the SRAM's 25 fF clock pin      each gate drives a BUFx12f leaf buffer beside   clock slew at the SRAM pins in the slice's
      rises in about 187 ps at typical and 290   the clock pin; both edges stay under 60 ps at   sign-off (``clocks``, ``electrical``)
      ps at SS, against 60 ps at clock pins and  SS with the gate beside the buffer
      the SRAM's 227 ps limit
P2    a gate in series below the feed makes      the gate is fed one level higher, in place of   SRAM clock arrival against its launching
      every SRAM clock 17 ps (FF) to 34 ps (SS)  a feed buffer, so gate and leaf buffer stand    registers at both corners before hold
      late, against slice hold +14.4 ps and      where a register has feed and leaf              repair (cts stage); slice and flat hold
      flat hold +2.8 ps                                                                          at the fast corner
====  =========================================  ==============================================  ==========================================

The findings on the change itself are listed below. The fixes are in
the specification as it now stands.

====  =========================================  ========  ==============================================  ==========================================
Id    Failing case                               Severity  Fix                                             Test or run
====  =========================================  ========  ==============================================  ==========================================
G1    the gates join a balanced net after the    medium    each SRAM's arrival is compared with the mean   cts stage of the slice flow (FLW-0169 to
      tree is built, adding about 4.3 fF a                 of its 87 launching registers at both corners   FLW-0173); slack of the SRAM inputs and
      pair, and the only report, against the               before hold repair, and the flow stops          read data in the slice's sign-off
      slice mean, has no limit, while the mean             outside a window of 20 ps
      can lie about 17 ps from the registers
      that drive an SRAM
G2    the rule for the gate's source net does    medium    the source is taken from ungated branches       cts stage of the slice flow (FLW-0174)
      not exclude a branch below a lane clock              only, and the flow stops if a gate's clock
      gate; an SRAM fed there loses its edge               path holds another gate
      while that gate is closed (padded flush
      lines after a halt are not written)
G3    the 3.16 mW an SRAM of release 1.0 is      medium    the estimate states the input-pin term and      power of the workload per SRAM
      clock and leakage alone; the SRAM inputs             its size (up to about 3 mW a slice), and the    (``power/instances.tsv``) in the slice's
      at the workload's write rate could add up            margin is judged on the measured breakdown      sign-off of both releases
      to about 3 mW a slice, more than the 1 mW
      left to the goal
G4    the text said that the gate's latch holds  medium    corrected: transparent while low, holding       equivalence of the netlist with the RTL;
      the enable while its clock is low; a                 from the rising edge, so the enable is          the wrapper's own check in every bench
      model written from it clocks the SRAM                sampled at the gate's rising edge               run
      inside the launch cycle
G5    a gate whose enable (or test pin) is held  medium    ``rtu_sram`` checks in simulation that its      ``tests/cases/sram_gate_open.patch`` makes
      at 1 changes no output, so a mutant of it            SRAM's clock rises in exactly the cycles of     the bench fail; power goals of both levels
      survives every functional test, yet one              its access; the power goals fail with one
      ungated SRAM costs 1.35 to 1.87 mW                   SRAM ungated
G6    the enable's clock reference was given as  low       corrected to a feed and a leaf buffer, 55 to    clock-gating checks of the eight gates in
      one tree level, 40 to 60 ps early                    68 ps at SS and 34 to 40 ps at FF               the slice's sign-off at both corners
G7    the ``beat_abort`` row said that no gate   low       corrected: the cut read opens no gate, a        the wrapper's own check in every bench
      opens; a write to the same half in that              write to that half opens it for the write       run
      cycle does open it
G8    a circular trace started while a burst     medium    stated in section 5.6: a start cuts the burst   the ring's assertion against a read and a
      reads half A: no rule in the text cut the            in progress with pad lines, which the drain     write of one half in one cycle, in every
      burst, so the writer at line 0 would meet            already does (``half_drop`` on every start      bench run; no bench run was shown to start
      its reads                                            but a stream one after a stream one)            a trace within a burst, and the bench is
                                                                                                           locked at this release (open)
G9    a stream trace restarted while the other   low       section 5.6 states the drop                     ``test=fifo`` (slice 4 closes half B by a
      half is still ready: section 5.6 said                                                                disable, the next trace enters it while
      nothing is dropped, section 5.4 drops the                                                            its short block is still ready, and the
      ready blocks                                                                                         headers must count the lines lost)
G10   section 14 gave a slice 68.4 mW and        low       both figures named with their runs, and the     none (document)
      section 16 69.4 mW, and SRAM figures were            SRAM figures marked as estimates
      not marked as estimates
G11   the slice budgets of section 15 were not   low       the 2 ps of rounding stated                     none (document)
      the sums of their parts (483 and 488 ps
      against 485 and 490 ps)
====  =========================================  ========  ==============================================  ==========================================

The following cases were worked and found to have one outcome each:
a trace reset alone, in mid-write and mid-burst, and a fabric reset
alone; the first cycle after each reset, which makes no access; trace
start without a burst, stop and flush, the revision-2 capture, the
half boundary and the pending close; scan shift, in which every gate is
open, and capture; the enable's setup at SS (about 625 ps left) and
its hold at FF (over 70 ps); SRAM input setup and read-data setup with
a late SRAM clock (over 500 ps left); and the power of the gates and
leaf buffers themselves (under 0.1 mW a slice). Wire RC, the placed
tree and the workload's activity were not examined by the readers.
