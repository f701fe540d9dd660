.. ------------------------------------------------------------------
.. top_grid.rst
.. Top power grid: M8 and M9 straps for the static drop
.. ------------------------------------------------------------------

=====================
Top power grid straps
=====================

1 Cause
=======

The top's whole run (top_signoff_review) failed the static drop:
3.50% on VDD (24.5 mV at ``u_slice3``) and 3.42% on VSS against the
top's 2% share, at the 648 VDD and 666 VSS feed points of the plan's
bump sites. The eight slices drew 68.4 mW each by their own runs, 0.56 W
in all. The M8 and M9 straps were 1.6 um wide every 10.8 um for each
rail, a sheet of 2.7 ohm per square for one rail at sign-off's
0.4 ohm per square on both layers. The worst points lay at the slices,
where each slice's current rises through its own pins.

2 Fix
=====

The straps were widened to 2.0 um, the widest that the grid generator
joins with its via arrays (3.6 um stopped it with PDN-0107), and a
rail's straps now repeat every 5.4 um with 0.7 um between VDD and VSS:
1.08 ohm per square. The sizing is derived in the specification's
power section. The bump feed points were generated again for the new
straps (``scripts/bump_sites.py``).

3 Results
=========

The drop before and after is listed below. The trial ran ``signoff run
--only power,ir`` on the earlier top layout with the new grid, with the
slices drawing the power of their own whole run. The release run's
figures are in checks.rst and the README.

============  ==========================  ==========================
Rail          1.6 um every 10.8 um         2.0 um every 5.4 um (trial)
============  ==========================  ==========================
VDD           3.50%                       1.79%
VSS           3.42%                       1.90%
============  ==========================  ==========================

4 Not checked
=============

The drop with the slices drawing power is only known from a whole run,
since the top's power check takes each slice's power from the slice's
own whole run on the same layout. A run of power and drop alone after
the slice changed (top_try3) read 0.33% and 0.27% with the slices
drawing nothing, and is not a figure of the design.
