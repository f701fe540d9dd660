.. ------------------------------------------------------------------
.. slice_ci_flow.rst
.. CI flow of the slice from a clean build folder
.. ------------------------------------------------------------------

========================
Slice CI flow
========================

1 Run
=====

``make clean-flow`` then ``make ci-flow``: synthesis, floorplan and
placement of the slice, the constraint, macro and supply check in the
flow, functional and shift modes, the floorplan and scan check, and
the equivalence of the placed netlist with the RTL. It took 2 min 32 s
on 8 threads. The results are listed below.

=====================================  ==================================
Check                                  Result
=====================================  ==================================
setup WNS, TNS (slow, func, placed)    +44.6 ps, 0
hold WNS (ideal clocks)                +14.6 ps
cells, cell area                       37,923, 5,904 um2 (taps excluded)
SLVT share                             6.9%
utilization                            50.8%
scan chains                            1,665, 1,665, 1,665, 1,666
constraints (flow, func, shift)        no unconstrained end, no unmatched name
macros and supplies                    legal, all connected
equivalence, placed netlist to RTL     proved, scan_en held at 0
=====================================  ==================================

The worst setup paths at placement are listed below.

=================================================  ===============================  ======  =========
Start                                              End                              Stages  Slack, ps
=================================================  ===============================  ======  =========
``u_front.u_allocator.start_pending``              ``u_front.u_allocator.synced``   26      +44.6
``u_front.g_s0_lane[3].record[141]``               ``u_front.s2_prefix_sums[41]``   19      +50.2
``u_front.g_s0_lane[3].record[141]``               ``u_front.s2_prefix_sums[36]``   21      +50.8
=================================================  ===============================  ======  =========

2 Checks on bad input
=====================

Each check was run once on deliberately bad copies under the build
folder, which are not kept. The copies held an SRAM turned to MY and
pushed onto its partner, ``halt_req`` moved to the west edge on M4,
one scan chain cut, one cell taken off VDD, and an SDC with the
``halt_req`` output delay left out and a false path to a pin that does
not exist. Both checks failed, as listed below.

=====================  =================================================================
Check                  Failures reported
=====================  =================================================================
floorplan and scan     3 pairs facing (not 4), 424 cells in the keep-outs, 1 pin off its
                       edge, lane order broken, chain 0 cut at 167, chains uneven
constraints, macros,   2 unconstrained ends, overlapping SRAMs, a row under an SRAM,
supplies               illegal placement, 1 supply pin open, unmatched SDC name
=====================  =================================================================

The unmatched name alone, with the placed slice otherwise clean, also
failed the check.

3 Not run
=========

Clock tree, routing and sign-off were not run on the slice yet. The
fast corner was loaded by the flow but not reported here. The early
sign-off run on the placed DEF is left to CI.
