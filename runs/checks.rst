.. ------------------------------------------------------------------
.. checks.rst
.. Own checks on the current databases and their bad inputs
.. ------------------------------------------------------------------

===================================
Own checks on the current databases
===================================

1 Checks
========

Six checks cover the targets and tests that the sign-off command does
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
``check-utilization``       placed cell area of the final slice,    52% within 3 points
                            taps included, over the core less the
                            SRAMs
``check-flat-timing``       both levels' sign-off netlists and      setup and hold 0 ps, insertion
                            parasitics timed flat, every mode at    595 ps, skew 100 ps
                            the slow and the fast corner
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

The checks ran on the final databases and netlists (``6_final``) of
both levels as rebuilt from commit 85757f8, and flat timing on the
netlists and parasitics of their sign-off runs (slice_signoff_review
and top_signoff). The figures are listed below.

===========================  =========================================  ======
Check                        Figure                                     Result
===========================  =========================================  ======
scan-shift, slice            4 chains of 1,670 flip-flops (6,680),      pass
                             each pattern arrived after its length
scan-shift, top              ``scan_in[32]`` 6,957 flip-flops on        pass
                             ``clk_trace``, ``scan_in[33]`` 294 on
                             ``clk_fabric``, each pattern arrived
                             after its length with its clock alone
reset-x                      0 unknown samples in 480 cycles, 10 of 10  pass
                             responses, 8 of 8 halts, 24 trace beats
slvt-share, slice            6.6% (2,789 of 42,072 cells)               pass
slvt-share, top              8.9% (2,538 of 28,587 cells)               pass
channels                     2.16 um in both rows, u_slice0 to 3 R0,    pass
                             u_slice4 to 7 MX
utilization, slice           54.6% (6,416 um2 of 17,361 um2 less        pass
                             5,618 um2 of SRAMs)
flat timing, slow corner     setup +22.1 ps, hold +17.2 ps, insertion   fail
                             550.1 ps, skew 100.7 ps
flat timing, fast corner     setup +208.0 ps, hold -0.1 ps, insertion   fail
                             371.3 ps, skew 64.6 ps
flat timing, shift mode      setup +169.2 ps (slow), hold -0.1 ps       fail
                             (fast)
===========================  =========================================  ======

Some lines from the logs follow.

.. code-block:: text

   chain 3: 1670 flip-flops, pattern arrived after 1670 cycles
   scan-shift: PASS, 4 chains, 6680 flip-flops, 256 bits each, shift period 10.0 ns
   chain 33: 294 flip-flops, pattern arrived after 294 cycles
   reset-x: 480 cycles after reset, 0 unknown samples, 10 responses of 10 reads, halts 11111111, 24 trace beats
   slvt-share wickham_rtu: 8.9% SLVT (2538 of 28587 cells; LVT 9402, RVT 16647, other 0), limit 35.0%, 6_final.odb
   utilization rtu_slice: 54.6% (44267 cells, 6416 um2; core 17361 um2 less SRAMs 5618 um2), target 52% +- 3, 6_final.odb
   flat_func_SS_skew_ps 100.7
   flat-timing func_SS: FAIL, skew
   flat_func_FF_hold_ps -0.1
   flat-timing func_FF: FAIL, hold

3 Findings
==========

Flat timing reads the port budgets from the mean clock arrival over
every port register, most of them inside the slices. Its first run on
these levels found 20 hold misses at the fast corner, up to -10.0 ps on
``cfg_in_data`` into the configuration decoder and up to -3.0 ps on
record bits into the slices of columns 2 and 3, because the reference
register's clock path parts from theirs near the root and the 5%
derates get no credit for the common path. The top now repairs the hold
of those inputs with 20 ps more (``flow/wickham_rtu/cts.tcl``), and one
record bit is left 0.1 ps short, ``rec5_data[796]`` into ``u_slice5``.

The flat skew of 100.7 ps runs from the timestamp registers of one
slice's chunk stage (449.4 ps) to the registers behind the chunk's
clock gates in another (550.1 ps). 68.7 ps of it lies inside the slice,
whose tree was given 40 ps, so the cure lies in the slice's tree. Three
rebuilds of the top, with the same slice, gave 97.2 to 100.7 ps.

The final slice stands at 54.6%, against 50.8% placed, because the tree
and hold repair add about 4,000 cells.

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
``UTILIZATION_TARGET=45``       target far under the final figure   utilization rtu_slice: FAIL, off the target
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
