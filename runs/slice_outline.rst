.. ------------------------------------------------------------------
.. slice_outline.rst
.. Slice outline from the measured cell area
.. ------------------------------------------------------------------

===================
Slice outline
===================

1 Rule
======

Utilization is the placed standard-cell area (taps included, fill and
decap excluded) over the core area less the eight SRAMs (5,618 um2).
The target is 52%, and ``scripts/check_floorplan.tcl`` allows 49% to
55%. Core edges are multiples of 2.16 um, a whole number of rows and
of M4 tracks, so the SRAM pins stay on track.

2 Runs
======

The RTL was still being written during these runs, and its area fell
as resets were limited to control registers. The outline followed the
measured area, as the following table shows.

=====================  ==========  ==========  ===========  ===========
Run                    Core, um    Cell area   Utilization  Setup WNS
=====================  ==========  ==========  ===========  ===========
slice_place_repair     131.76      6,619 um2   56.4%        +6.9 ps
slice_core_136         136.08      6,628 um2   51.4%        -11.1 ps
slice_scan_enable      136.08      6,238 um2   48.4%        +25.7 ps
slice_core_134         133.92      6,057 um2   49.2%        +40.9 ps
slice_ci_flow          131.76      5,968 um2   50.8%        +44.6 ps
=====================  ==========  ==========  ===========  ===========

3 Result
========

5,968 / 0.52 + 5,618 = 17,095 um2, 130.7 um square, rounded up to a
131.76 um core in a 136.08 um die. The slice is square: the two
columns of SRAM pairs stand against the west, east and south edges of
the core and are 88.3 um tall, which leaves a 43 um band along the
north edge for the input registers and comparators, and a 49 um
column between the pairs for the encoder, packer and merge.

4 Open points
=============

The outline must be derived again once the RTL is frozen and the
comparator count is final, and after the clock tree, which adds cells.
