.. ------------------------------------------------------------------
.. checks.rst
.. Own checks on the current databases and their bad inputs
.. ------------------------------------------------------------------

===================================
Own checks on the current databases
===================================

1 Checks
========

Five checks cover the targets and tests that the sign-off command does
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

The checks ran on the slice's final database and netlist (``6_final``)
and on the top's newest database, its clock-tree stage (``4_cts``) with
scan chains stitched. The figures are listed below.

===========================  =========================================  ======
Check                        Figure                                     Result
===========================  =========================================  ======
scan-shift, slice            4 chains of 1,667, 1,667, 1,667 and        pass
                             1,668 flip-flops (6,669), each pattern
                             arrived after its length
scan-shift, top              ``scan_in[32]`` 6,699 flip-flops on        pass
                             ``clk_trace``, ``scan_in[33]`` 294 on
                             ``clk_fabric``, each pattern arrived
                             after its length with its clock alone
reset-x                      0 unknown samples in 480 cycles, 10 of 10  pass
                             responses, 8 of 8 halts, 24 trace beats
slvt-share, slice            5.2% (2,196 of 42,403 cells)               pass
slvt-share, top              12.0% (3,438 of 28,656 cells)              pass
channels                     2.16 um in both rows, u_slice0 to 3 R0,    pass
                             u_slice4 to 7 MX
utilization, slice           54.9% (6,443 um2 of 17,361 um2 less        pass
                             5,618 um2 of SRAMs)
===========================  =========================================  ======

Some lines from the logs follow.

.. code-block:: text

   chain 3: 1668 flip-flops, pattern arrived after 1668 cycles
   scan-shift: PASS, 4 chains, 6669 flip-flops, 256 bits each, shift period 10.0 ns
   chain 33: 294 flip-flops, pattern arrived after 294 cycles
   reset-x: 480 cycles after reset, 0 unknown samples, 10 responses of 10 reads, halts 11111111, 24 trace beats
   slvt-share wickham_rtu: 12.0% SLVT (3438 of 28656 cells; LVT 8525, RVT 16693, other 0), limit 35.0%, 4_cts.odb
   channels: widest 2.16 um, narrowest 2.16 um, limit 12.00 um, 4_cts.odb
   utilization rtu_slice: 54.9% (44598 cells, 6443 um2; core 17361 um2 less SRAMs 5618 um2), target 52% +- 3, 6_final.odb

The netlist written from the placed slice (``3_place``) gave the same
chain lengths, and its patterns arrived as well.

3 Findings
==========

The SLVT share of the top depends on the stage. The same script on the
top's placed database (``3_place``) gives 37.5% (10,460 of 27,881
cells), over the 35% limit, of which 8,744 are ``BUFx3`` SLVT port
buffers. The repair after the clock tree brings it to 12.0%. Any
rebuild of the top that stops at placement shows the miss again, and an
earlier placement of the top measured 36.0% against 9.5% after its
tree.

The top's chains were not stitched in every run of the top. One
clock-tree database held the 6,993 scan flip-flops with
``scan_out[33:32]`` tied low, and the check failed there with both
chains broken at ``scan_in``. The chains passed once stitched, as above.

The final slice stands at 54.9%, against 50.5% placed, because the tree
and hold repair added about 4,800 cells. It lies 0.1 points inside the
band that the floorplan check holds at placement, so the README should
quote the final figure with its stage.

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
newest database, where the slices keep their placed positions. Since
the top's databases were being rebuilt during these runs, the top's
figures hold for the clock-tree database named above only.
