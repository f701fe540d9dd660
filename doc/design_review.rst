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
