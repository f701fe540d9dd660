.. ------------------------------------------------------------------
.. slice_placement_repair.rst
.. First slice placements, without and with setup repair
.. ------------------------------------------------------------------

======================================
Slice placement: setup repair
======================================

1 Runs
======

The first full slice (38,564 cells after synthesis, 6,803 registers)
was taken through floorplan and placement on a 131.76 um core
(``make place``). Timing was read with ``make report-timing``: slow
corner, functional constraints, 5% OCV, 27 ps setup uncertainty,
ideal clocks and placement parasitics. The SRAM view is typical only,
so paths into and out of the SRAMs are estimates.

2 Cause
=======

The stock place stage sizes only for slew and load, so the placed
slice missed by 75 ps. The worst paths ran from the comparator
configuration registers through the field-select fan-out (46 loads on
one buffer) and a 64-bit compare into the breakpoint hit register, and
from the S0 records into the allocator's prefix sums. The worst lines
of the timing report follow.

=============================================  ================================  ======  =========
Start                                          End                               Stages  Slack, ps
=============================================  ================================  ======  =========
``u_regs.g_cmp[1].u_control.value[0]``         ``u_front.s2_hit[1]``             15      -75.4
``u_regs.g_cmp[2].u_control.value[2]``         ``u_front.s2_hit[2]``             15      -66.0
``u_front.g_s0_lane[0].record[36]``            ``u_front.s2_prefix_sums[117]``   25      -58.3
``u_regs.trace_enable``                        ``u_front.u_allocator.synced``    32      -48.7
=============================================  ================================  ======  =========

3 Fix
=====

A setup repair in functional mode and a second detailed placement run
after the stock detailed placement (``flow/rtu_slice/place.tcl``). The
figures before and after are listed below.

=====================  ===========  ===========
Figure                 No repair    Repair
=====================  ===========  ===========
setup WNS              -75.4 ps     +6.9 ps
setup TNS              -1,335 ps    0
hold WNS (ideal)       +15.3 ps     +16.1 ps
cells                  44,244       43,917
cell area              6,532 um2    6,567 um2
SLVT share             7.7%         10.0%
=====================  ===========  ===========

4 Open points
=============

The RTL changed under the second run's floorplan check, which then
read 56.4% utilization, so the outline was grown (see the outline
record). The breakpoint and allocator paths still have 25 to 32
stages. They met after repair, but the clock tree and routing have not
been run yet, and the RTL owners were given the paths above.
