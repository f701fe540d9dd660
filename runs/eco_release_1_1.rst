.. ------------------------------------------------------------------
.. eco_release_1_1.rst
.. Revision 2 as an ECO on the gated base of release 1.1
.. ------------------------------------------------------------------

==================================
Revision 2 on the release 1.1 base
==================================

1 Runs
======

Revision 2 (``eco/centered_trigger.patch``) was applied again as the
scripted ECO on the routed base of release 1.1, whose SRAM clocks are
gated (specification, section 13.1). The patch still applies to the base's RTL as it stands; its bench README
hunk was rebased. The runs are those of run release_1_1_record, with the
inputs of commit 19f093a (runs/release_1_1_record.rst): the ECO slice
is built from the routed base slice, and the ECO top from the routed
base top over the ECO slice once the base top's sign-off has written
its parasitics.

2 Size of the ECO
=================

The ECO stages reported the counts below, against those of release
1.0 (run release_1_0).

=====================  ==============  ==============
Count                  Release 1.0     Release 1.1
=====================  ==============  ==============
slice, added           188             226
slice, moved           1               11
slice, added + moved   189             237
slice, resized         7               42
slice, removed         100             133
top, added             10              7
top, moved             0               0
top, resized           0               0
top, removed           5               5
=====================  ==============  ==============

The slice's cone patch changes 78 registers' inputs, adds the 15 flops
of the centered trigger, copies 208 gates and reuses 48 nets of the
layout, where release 1.0's copied 173 gates and reused 63 nets (run
eco_revision2). The repair round after the patch resized 42 cells and
the placer moved 11 (section 4). The slice stays under its limit of
250 cells added plus moved, with 13 to spare. Why the new synthesis
shares fewer nets with the base was not studied.

3 Equivalence of the ECO slice
==============================

With the patched RTL synthesized in full as the slice's synthesized
netlist, as in release 1.0, the equivalence check of the ECO slice
ended with four registers undecided: ``u_drain.ready_count[1]`` to
``[4]``, the count of the drain's 32 ready blocks. The drain is not
changed by revision 2, and the layout keeps the base's cone of that
count, but the new synthesis had built the count as another tree of
full adders (26 full adders in both, summed in another order), which
the proof could not match within its conflict limit.

The ECO now writes the netlist that it implements: the base's
synthesized netlist with the same cone patch, made against that
netlist's own names (``make eco-netlist``, ``scripts/eco_cones.py``
with the base netlist as its layout, then ``scripts/eco_netlist.py``).
That patch copies 191 gates and adds the 15 flops, and sweeps 103
gates. The slice's sign-off configuration names this netlist as the
synthesized one. Against it the equivalence check passed in 61 s (run
t_eco_equiv, ``--only equiv``) and in the whole run. The RTL check
compares the final netlist with the patched RTL directly.

4 Setup of the ECO slice
========================

The first ECO slice passed its own sign-off (setup +15.6 ps), but the
ECO top's slack check failed on it: ``min_period/func/SS`` -5.0 ps at
the eight slices' ``clk_trace`` pins. The slice's slow timing view gave
a minimum period of 893.0 ps, against 855.4 ps for the base slice. The
views are timed with the slice's own derates (5% on cells and wires),
which the sign-off's timing of the slice does not apply, and under them
the routed ECO read -5.0 ps on ``u_regs.reg_rdata[6]``, through five
of the ECO's copied gates of the register read mux, and -0.2 ps on
``reg_rdata[1]`` (the flow's report of the ECO stage, ``worst slack max
-5.0``).

The ECO's repair round, run under the derated constraints after the
patch is routed, had started at -287 ps and stopped at -19.5 ps
(estimated) with 74 cells resized and none added, because the router's
setup repair weighs each step's area against the period it gains and
judged further steps not worth their area, with 61% of the core free.
The repair round now prices 1% of the period at 20% of area
(``tools/repair_effort.tcl``): it reaches +4.8 ps (estimated), the
routed ECO reads +14.1 ps under the derates, and the view's minimum
period is 873.9 ps. It resizes 42 cells and the placer moves 11 for
them, against 32 and 8 before; the cells added stay at 226.

5 Results
=========

The figures of both ECO runs are in runs/release_1_1_record.rst, and
the power in runs/release_1_1_power.rst.
