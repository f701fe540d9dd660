.. ------------------------------------------------------------------
.. sizing.rst
.. Comparator count and planned sizes from the first runs
.. ------------------------------------------------------------------

=======================
Sizing of both levels
=======================

1 Runs
======

The first plan gave the slice 26,000 placed cells with six comparators
and the top 15,000 cells of its own, about 8,700 of them port buffers.
Both were counted at the first synthesis and the first placement of
the full RTL, as the following table shows. The slice counts include
taps, the tree and repair only where the stage has them.

=================================  ===========  ==========  =======================
Level and stage                    Comparators  Cells       Run
=================================  ===========  ==========  =======================
slice, first synthesis             6            38,564      slice_place_no_repair
slice, first placement             6            44,244      slice_place_no_repair
slice, synthesis                   4            33,297      slice_ci_flow
slice, placement                   4            37,923      slice_ci_flow
slice, routed                      4            42,403      slice_route
top, synthesis, slice as a box     4            15,862      top synthesis, estimate
top, placement with port buffers   4            26,272      top placement, provisional
=================================  ===========  ==========  =======================

2 Decision
==========

Each comparator is about 1,100 cells, so the slice stood at about
44,000 placed cells with six and could not come near 26,000 at any
accepted count. ``COMPARATORS`` was therefore set to 4, the least
accepted, which brings it nearest. The rest of the excess lies in the
lane layout and the chunk shifters of S2 and S3 (about 12,000 cells),
which the first estimate did not count, and in the registers of the
five pipeline stages. The planned sizes were corrected to 38,000 for
the slice and 26,000 for the top, and neither level was padded or cut.
The locked cell ceilings (52,000 and 30,000) hold both.

3 Not checked
=============

The top's figures rest on the provisional slice views of its first
placement and are estimates. The routed slice adds about 4,500 hold
and tree buffers over the placed count.
