.. ------------------------------------------------------------------
.. checks.rst
.. Own checks on the current databases and their bad inputs
.. ------------------------------------------------------------------

===================================
Own checks on the current databases
===================================

1 Checks
========

Eight checks cover the targets and tests that the sign-off command does
not measure. Each is a make target of ``checks.mk``, prints its figure
lines and ends with a PASS or FAIL line. A missing database, netlist,
model or tool fails the check. The checks read the stage databases in
``build/flow`` and build none. They are listed below.

==========================  ======================================  ==================================
Target                      Measures                                Limit
==========================  ======================================  ==================================
``check-scan-shift``        a pattern shifted through each slice    arrives after the chain's length
                            chain in the final netlist
``check-scan-shift-top``    the same for ``scan_in[33:32]`` of      arrives after the chain's length
                            the top, with the slices as stubs
``check-reset-x``           unknown control outputs of the top      none
                            RTL after both resets, four-state
``check-slvt-share``        SLVT cells of each level's latest       35%
                            database, fill, taps and decaps aside
``check-channels``          gaps between neighbouring slices in     12 um, north row R0, south row MX
                            each row of the top, and orientations
``check-utilization``       placed cell area of the placed slice,   52% within 2 points
                            taps included, over the core less the
                            SRAMs
``check-flat-timing``       both levels' sign-off netlists and      setup and hold 0 ps, insertion
                            parasitics timed flat, every mode at    595 ps, skew 100 ps
                            the slow and the fast corner
``check-ir-sum``            slice and top drop of each rail from    3% a rail
                            their sign-off reports, summed
==========================  ======================================  ==================================

The chain lengths and the inversions along each chain (every SDFH stage
inverts, and repair may add inverters) are traced from the netlist by
``scripts/scan_chains.py``, which also writes the harness. The
simulation then shifts 256 pseudo-random bits into every chain with
``scan_en`` high and the other inputs low, samples each ``scan_out``
before every edge, and requires the pattern there after exactly the
traced length. The cells run on the kit's Verilog models, whose RVT
modules are renamed for the LVT and SLVT cells, and the SRAMs on
``tb/models/fakeram_256x64.sv``. The kit's clock-gate model ran as it
is. Each clock shifts its own chains while the other clock stands, so
a register of the other clock in a chain breaks that chain's pattern.

The reset simulation starts every register unknown, holds both reset
pins low for 10 cycles, releases the fabric reset 3 trace cycles before
the trace reset, and from the trace release checks every cycle for 480
cycles. Besides ``cfg_in_ready``, ``cfg_out_valid``, ``trace_valid`` and
``halt_req``, it checks the slices' ``drain_valid``, ``reg_rvalid`` and
``bp_hit`` at their pins. The stimulus makes each of these act on a
port, and the check fails when it does not: one read of the top and of
every slice, comparator 0 of every slice on every lane with the trigger
action, each core's halt on its own slice, two cycles of four records
on every core, whose halts flush lines into bursts, then a resume.

2 Figures
=========

The checks ran in the release run (release_base), on the final
databases and netlists of both levels built from commit 9627201, and
flat timing and the drop sum on the netlists, parasitics and reports
of its two sign-off runs. The release run of release 1.0 (commit
7f6ce6d, release_1_0) ran them again on the same databases and gave
the same figures. The figures are listed below.

===========================  =========================================  ======
Check                        Figure                                     Result
===========================  =========================================  ======
scan-shift, slice            4 chains of 1,670 flip-flops (6,680),      pass
                             each pattern arrived after its length
scan-shift, top              2 chains, 7,251 flip-flops, each pattern   pass
                             arrived after its length with its clock
                             alone
reset-x                      0 unknown samples in 480 cycles, 10 of 10  pass
                             responses, 8 of 8 halts, 24 trace beats
slvt-share, slice            7.4% (3,412 of 46,024 cells)               pass
slvt-share, top              5.7% (1,641 of 28,707 cells)               pass
channels                     2.16 um in both rows                       pass
utilization, slice placed    51.0% (5,990 um2 of 17,361 um2 less        pass
                             5,618 um2 of SRAMs), target 52 +- 2
flat timing, slow corner     setup +30.8 ps, hold +17.1 ps, insertion   pass
                             489.9 ps, skew 71.1 ps
flat timing, fast corner     setup +209.0 ps, hold +2.8 ps, insertion   pass
                             340.9 ps, skew 54.0 ps
flat timing, shift mode      setup +178.2 ps (slow), hold +2.8 ps       pass
                             (fast)
drop summed per rail         VDD 2.36% (0.54 + 1.82), VSS 2.33%         pass
                             (0.40 + 1.93), limit 3%
===========================  =========================================  ======

Some lines from the logs follow.

.. code-block:: text

   scan-shift: PASS, 4 chains, 6680 flip-flops, 256 bits each, shift period 10.0 ns
   scan-shift: PASS, 2 chains, 7251 flip-flops, 256 bits each, shift period 10.0 ns
   reset-x: 480 cycles after reset, 0 unknown samples, 10 responses of 10 reads, halts 11111111, 24 trace beats
   slvt-share wickham_rtu: 5.7% SLVT (1641 of 28707 cells; LVT 8323, RVT 18743, other 0), limit 35.0%, 6_final.odb
   utilization rtu_slice: 51.0% (40130 cells, 5990 um2; core 17361 um2 less SRAMs 5618 um2), target 52% +- 2, 3_place.odb
   flat_func_SS_skew_ps 71.1
   flat_func_FF_hold_ps 2.8
   ir_sum_VDD_pct 2.36 (slice 0.54, top 1.82, limit 3)
   ir_sum_VSS_pct 2.33 (slice 0.40, top 1.93, limit 3)

2.1 Revision 2
--------------

``make checks-eco`` runs the same checks on revision 2: the ECO
databases and netlists of both levels in ``build/eco/flow``, the
patched RTL for the reset check, and the netlists, parasitics and
reports of the two ECO sign-off runs for flat timing and the drop sum.
The ECO keeps the base placement apart from the cells that it adds or
moves, so the utilization check reads the base's placed slice. The
release run of commit 7f6ce6d (release_1_0) ran both ``make checks`` and
``make checks-eco``, and the figures of revision 2 are listed below.

===========================  =========================================  ======
Check                        Figure                                     Result
===========================  =========================================  ======
scan-shift, slice            4 chains of 1,671, 1,684, 1,670 and 1,670  pass
                             flip-flops (6,695), each pattern arrived
                             after its length
scan-shift, top              2 chains, 7,251 flip-flops                 pass
reset-x                      0 unknown samples in 480 cycles, 10 of 10  pass
                             responses, 8 of 8 halts, 24 trace beats
slvt-share, slice            7.4% (3,411 of 46,112 cells)               pass
slvt-share, top              5.7% (1,641 of 28,712 cells)               pass
channels                     2.16 um in both rows                       pass
utilization, slice placed    51.0%, the base's placed slice             pass
flat timing, slow corner     setup +25.6 ps, hold +16.9 ps, insertion   pass
                             490.6 ps, skew 71.8 ps
flat timing, fast corner     setup +209.3 ps, hold +2.7 ps, insertion   pass
                             341.4 ps, skew 54.5 ps
flat timing, shift mode      setup +177.2 ps (slow), hold +2.7 ps       pass
                             (fast)
drop summed per rail         VDD 2.36% (0.54 + 1.82), VSS 2.33%         pass
                             (0.40 + 1.93), limit 3%
===========================  =========================================  ======

2.2 Release 1.1
---------------

The record runs of release 1.1 (commit 19f093a, run
release_1_1_record) ran ``make checks``
on the base after its two sign-off runs, and ``make checks-eco`` on
revision 2 after its own. The figures are listed below.

===========================  ==========================================  ==========================================  ======
Check                        Base                                        Revision 2                                  Result
===========================  ==========================================  ==========================================  ======
scan-shift, slice            4 chains, 6,680 flip-flops                  4 chains of 1,671, 1,684, 1,670 and 1,670   pass
                                                                         flip-flops (6,695)
scan-shift, top              2 chains, 7,251 flip-flops                  2 chains, 7,251 flip-flops                  pass
reset-x                      0 unknown samples in 480 cycles, 10 of 10   the same                                    pass
                             responses, 8 of 8 halts, 24 trace beats
slvt-share, slice            4.0% (1,857 of 45,948 cells)                4.1% (1,880 of 46,041 cells)                pass
slvt-share, top              5.1% (1,447 of 28,331 cells)                5.1% (1,447 of 28,333 cells)                pass
channels                     2.16 um in both rows                        2.16 um in both rows                        pass
utilization, slice placed    50.9% (5,973 um2 of 17,361 um2 less         the base's placed slice                     pass
                             5,618 um2 of SRAMs), target 52 +- 2
flat timing, slow corner     setup +17.9 ps, hold +19.4 ps, insertion    setup +17.8 ps, hold +19.4 ps, insertion    pass
                             491.0 ps, skew 63.4 ps                      491.8 ps, skew 64.2 ps
flat timing, fast corner     setup +201.8 ps, hold +6.1 ps, insertion    setup +201.5 ps, hold +6.1 ps, insertion    pass
                             344.7 ps, skew 52.3 ps                      345.2 ps, skew 52.8 ps
flat timing, shift mode      setup +201.9 ps (slow), hold +6.1 ps        setup +201.9 ps (slow), hold +6.1 ps        pass
                             (fast)                                      (fast)
drop summed per rail         VDD 1.92% (0.28 + 1.64), VSS 1.98%          VDD 1.92% (0.28 + 1.64), VSS 1.98%          pass
                             (0.29 + 1.69), limit 3%                     (0.29 + 1.69)
===========================  ==========================================  ==========================================  ======

The first pass of ``make checks`` ran before the base top's sign-off
had written its report, so its drop sum failed on the missing file;
``make check-ir-sum`` was run again once the report was there. The
drop sum of revision 2 first read the void drop of its first top run
(0.36% and 0.30% in the top, with the slices left out); it was run again
(``make check-ir-sum`` with the settings of ``checks-eco``) on the
second run's report, with the figures above.

3 Findings
==========

The flat misses of the previous runs were mended at their causes: the
SRAMs' clock load on the slice's tree (run slice_clock_sram), the views'
missing derates and the record inputs' hold (run flat_hold_views), and
the top's drop by its grid (run top_grid). The flat hold figure of the
fast corner is now a path inside the top's configuration decoder,
``u_config_decoder.slot_data[0][3]`` to ``head[1]``. The routed slice
stands at 57.1%, against 51.0% placed, because the tree and about
7,400 hold buffers come after placement.

4 Bad inputs
============

Each check was run once on a bad input, by ``make check-cases``, which
passes only when every check fails with its own verdict line. The
cases and the lines that they gave are listed below.

==============================  ==================================  ==================================================
Input                           Fault                               Line of the check
==============================  ==================================  ==================================================
``scan_shift_enable_low.sed``   SE of ``halt_req`` tied low in a    chain 2: 1667 flip-flops, pattern never arrived
                                copy of the slice netlist           (129 of 256 bits wrong, 0 unknown)
``scan_shift_cut_input.sed``    SI of ``halt_previous`` tied low    chain 2: broken, ... feeds 0 scan inputs or
                                                                    outputs (nothing)
``scan_shift_top_mixed_clock``  clock of ``u_cross_trigger``        chain 32: 6699 flip-flops, pattern never arrived
``.sed``                        ``.halt_state[0]`` moved to         (256 of 256 bits wrong, 256 unknown)
                                ``clk_fabric`` in the top netlist
``reset_x_halt_state.patch``    reset of the cross-trigger halt     halt_req is unknown (xxxxxxxx), 127 unknown
                                state removed, on a copy of rtl/    samples
``SLVT_LIMIT=3``                limit under the slice's share       slvt-share rtu_slice: FAIL, over the limit
``channels_moved_slice.tcl``    u_slice3 moved 10.8 um east,        12.96 um between u_slice2 and u_slice3, and
                                u_slice6 turned to R0, on a copy    u_slice6 is R0 in the south row, not MX
``UTILIZATION_TARGET=45``       target far under the placed figure  utilization rtu_slice: FAIL, off the target
``ir_sum_top_over.json``        a top drop of 2.20% on VDD, within  ir-sum: FAIL, VDD over 3%
                                its share, with the slice's 0.82%
``flat_timing_resistive_``      every resistance of the slice's     flat-timing func_SS: FAIL, setup, hold, insertion
``slice.awk``                   parasitics twenty times larger      delay, skew (setup -1761.9 ps, skew 1084.3 ps)
==============================  ==================================  ==================================================

5 Not checked
=============

The scan simulation has zero delays and no timing checks, so it shows
connection, order, enable and polarity of the chains, not shift timing,
which the sign-off timing of the shift mode covers. The slices' chains
are not shifted through the top, because the top holds the slices as
macros. The reset check runs on the RTL only, and its stimulus touches
comparator 0 of each slice and the stream mode, not circular mode or a
reset of one domain alone. The channels are measured on the top's
newest database, where the slices keep their placed positions. Flat
timing uses the sign-off command's extraction of each level and reads
the slice's parasitics into all eight copies; it does not cover
crosstalk or the slices' neighbourhood at their edges.
