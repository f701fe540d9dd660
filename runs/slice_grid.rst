.. ------------------------------------------------------------------
.. slice_grid.rst
.. Slice power grid: M5 strap pitch
.. ------------------------------------------------------------------

========================
Slice grid: M5 straps
========================

1 Cause
=======

The first release run of the slice (commit faf1394) failed its static
drop on VDD alone:

::

    FAIL  ir           1 of 2 items passed, 1085 s
            fail drop/VDD: 1.0191 % (at most 1), 7.13 mV at sram_clock_buffer_5 (115.56, 43.47)

The worst cells lay in one row of the 8.1 um channel between the two
SRAMs of pair 2 (``FILLER_152_2105``, ``chunk_upper_low[158]`` and the
SRAM's own clock buffer, 6.9 to 7.1 mV). A row there is fed from one
side only, and its M2 rail is 18 nm wide, so the drop grows with the
square of the run to the nearest M5 strap, which the core grid put
every 5.4 um. The earlier slice had read 0.82% on VDD at a drain
register nearby (run slice_signoff_review), and the tree and hold
changes of runs slice_clock_sram and flat_hold_views moved cells into
that corner.

2 Fix
=====

The core grid's M5 straps were put every 2.7 um, as over the SRAMs,
which halves the longest rail run (``flow/rtu_slice/pdn.tcl``). The
straps take about 12% of M5. The slice routed with no router
violation, and placement and the tree were run again from the
floorplan. The north pins moved 2.16 um west, and the pin order files
were written again.

3 Results
=========

The drop before and after is listed below, from the slice's whole runs
of the two release attempts (commits faf1394 and ee8747c).

=========  ===================  ===================
Rail       M5 every 5.4 um      M5 every 2.7 um
=========  ===================  ===================
VDD        1.02% (7.13 mV)      0.54% (3.77 mV)
VSS        within 1%            0.40% (2.83 mV)
=========  ===================  ===================

4 Not checked
=============

The effect of the denser straps on the slice's M5 routing was judged
by the router's result only (no violation), not by a congestion map.
