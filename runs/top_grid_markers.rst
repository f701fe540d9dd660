.. ------------------------------------------------------------------
.. top_grid_markers.rst
.. Top grid: router spacing markers on the M8 and M9 straps
.. ------------------------------------------------------------------

======================================
Top grid: spacing markers on M8 and M9
======================================

1 Cause
=======

The router of release 1.0 left 327 markers on the top, all metal
spacing markers between a VDD and a VSS strap on M8 or M9, which the
router does not route but checks against the technology LEF. They were
read from the route report of the base top, rebuilt from commit
2a3afc9 with the flow's recorded settings (excerpt in
tools/logs/top_route_markers.txt).

Each marker spans the 0.7 um between a VDD and a VSS strap over its
whole length. The grid script drew the straps 2.0 um wide, 0.7 um
apart, at 5.4 um for each rail. The spacing table of M8 and M9 in the
kit's technology LEF asks 1.0 um between wires of about 1 um and wider
that run side by side for 1.8 um or more. The sign-off DRC deck names
the same distance in its rules M8.S.8 and M9.S.8 (1000 nm where one of
the edges is 1000 nm or longer). So every pair of neighbouring straps
broke the rule, 114 gaps on M8 and 213 on M9, and the markers were not
false. The DRC check of release 1.0 passed the top all the same, and
that is not examined here.

2 Fix
=====

Two straps and two gaps of 1.0 um must fit each 5.4 um pair, so the
straps are now 1.7 um wide with 1.0 um between them
(``flow/wickham_rtu/pdn.tcl``). One rail's sheet then rises from 1.08
to 0.4 x 5.4 / 1.7 = 1.27 ohm per square. That is over the 1.09 ohm
that the specification derived for release 1.0's current, and is
allowed by the lower current of release 1.1 (specification, section
14). The bump feed points were generated again for the narrower straps
(630 VDD and 648 VSS points, 18 fewer of each, where one strap column
at the pad edges no longer lies under a pad).

3 Results
=========

The router's markers on the top before and after are listed below.

=================================  ==============  ==============
Figure                             Release 1.0     Release 1.1
=================================  ==============  ==============
router spacing markers on M8, M9   327             0
=================================  ==============  ==============

The drop of the new grid is given with the release run's figures
(runs/release_1_1_power.rst).
