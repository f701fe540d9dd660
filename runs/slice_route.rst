.. ------------------------------------------------------------------
.. slice_route.rst
.. Slice global and detailed routing, final and GDS
.. ------------------------------------------------------------------

=========================
Slice routing and GDS
=========================

1 Runs
======

``make DESIGN=rtu_slice route final`` on the clock-tree slice, then
``make report-timing-route`` and ``report-timing-final`` at each
corner. The route stage takes the stock repair at global route, then
``flow/rtu_slice/route.tcl`` repairs hold again to 10 ps on
global-route parasitics and routes the new buffers in. The final
stage writes ``6_final.odb``, ``6_final.def``, ``6_final.spef`` and
the merged ``6_final.gds``. The whole chain from the placed slice to
GDS took about 2 minutes on 8 threads.

2 Routing
=========

Global routing needed 9 of its 30 extra iterations and ended with no
overflow. The last report reads::

  [INFO GRT-9010] 224 gcell edges exceed the adjusted capacity by 225 tracks; all have free tracks.

These edges are over the capacity that the layer adjustments leave,
with real tracks still free on each. Detailed routing converged in
its first iterations (1,714, 522, 232, 80, then 0 violations) and the
DRC report is empty.

3 A false hold failure
======================

The first timing of the routed slice showed hold misses of up to
28 ps at the fast corner (179 endpoints, 75 of them SRAM inputs). Two
changes followed: a 30 ps hold margin at global route, which put in
6,896 hold buffers and still left misses, and the SRAM clock pins
moved from the leaves to the nets that feed them. The cause was in
``scripts/report_timing.tcl``: ``extract_parasitics`` alone does not
annotate the timer, so the report timed the routed slice without
wire parasitics (clock latency 67 ps at the fast corner, against
about 130 ps). With ``extract_parasitics -for_timing`` every corner
met. The margin was then set back to 10 ps, the margin of the
clock-tree repair, kept because hold inside a block reads some ps
worse in flat timing than alone. The SRAM pins stayed on the feed
nets, where they arrive with the registers.

4 Results
=========

The results after each stage are listed below (functional mode,
extracted parasitics from ``route`` on).

=========  =========  ========  =========  ========  ======  =========
Stage      Setup,     Hold,     Setup,     Hold,     Cells   Area, um2
           slow, ps   slow, ps  fast, ps   fast, ps
=========  =========  ========  =========  ========  ======  =========
cts        +13.9      +15.5     +118.6     +10.0     40,980  6,216
route      +15.8      +27.6     +113.1     +9.4      42,403  6,379
final      +15.8      +27.6     +113.1     +9.4      42,403  6,379
=========  =========  ========  =========  ========  ======  =========

TNS is 0 for setup and hold at both corners. The clock latency of the
routed slice at the slow corner is 160 to 255 ps with the derates
(169 to 243 ps without), so the registers spread over 95 ps by the
timer, far more than the tree builder's 25 ps.

5 Not checked
=============

The shift mode was not timed here, only by sign-off. The fill, decap
and tap cells are not counted in the figures above.
