.. ------------------------------------------------------------------
.. slice_flop_vt.rst
.. Flip-flop Vt and the scan enable in the placement repair
.. ------------------------------------------------------------------

==========================================
Slice placement: flip-flop Vt, scan enable
==========================================

1 Runs
======

Flip-flops and clock gates are to be LVT, the Vt of the clock tree.
The placed database of the repair run held 5,001 RVT flip-flops,
although the synthesized netlist held none. Both runs below used the
136.08 um core, and the RTL changed between them, so the slack figures
also move with the RTL.

2 Causes
========

The floorplan step repairs timing before any list of barred cells is
set in its session, and it moved 6,603 flip-flops to RVT. With that
fixed (``flow/rtu_slice/cells.tcl`` sets the list ahead of the step,
and the scan swap always takes the LVT SDFH), the placed slice missed
by 115 ps.

The second cause was in the constraints. The flow's SDC leaves
``scan_en`` free so that shift paths get hold repair, and so times it
at the 888 ps period into all 6,758 SE pins: 444 ps of input delay and
a 6,758-sink buffer tree left every SE pin about 97 ps short. With
7,025 failing ends the repair judged the target out of reach and took
fewer steps (the log lines are in ``tools/logs``).

3 Fix
=====

The placement repair holds ``scan_en`` at 0, as the functional mode
and sign-off do, and repairs setup on the functional paths only. Hold
repair later still sees the free enable. The figures before and after
are listed below.

=======================  ============  ==============
Figure                   Enable free   Enable held 0
=======================  ============  ==============
failing ends in repair   7,025         188
setup WNS                -115.3 ps     +25.7 ps
setup TNS                -8,195 ps     0
hold WNS (ideal)         +16.9 ps      +14.8 ps
cells                    44,287        41,556
cell area                6,541 um2     6,162 um2
=======================  ============  ==============

4 Open points
=============

The flow SDC itself still times ``scan_en`` at the functional period.
Its owner was asked to give the enable a budget that matches the 10 ns
shift clock, so that placement and the clock-tree repairs see the
same constraints.
