.. ------------------------------------------------------------------
.. release_1_1_power.rst
.. Power and static drop of release 1.1 against release 1.0
.. ------------------------------------------------------------------

===========================
Power and drop, release 1.1
===========================

1 Runs
======

Power and drop were measured by whole sign-off runs of each level,
over the steady part of the workload (``test=workload``, from
``steady_start_ns`` to ``steady_end_ns``), at the typical corner.

- Release 1.0: the release run of commit 7f6ce6d (run release_1_0) for
  the totals. The breakdown by group was read from
  ``power/instances.tsv`` of whole runs of the base rebuilt from
  commit 2a3afc9 with the recorded settings, whose totals equal the
  release run's (69.42 mW a slice).
- Release 1.1: the whole runs with ``--record`` of commit 19f093a (run
  release_1_1_record).

The groups come from ``scripts/power_breakdown.py`` on each run's
``power/instances.tsv``: macro (the SRAMs' own Liberty power plus the
2 mW a macro that the drop analysis adds), clock (tree buffers, clock
gates and the SRAM leaf buffers), sequential (flip-flops),
combinational (everything else) and leakage. The macro figure here
holds the SRAMs' leakage, as the sign-off report counts it. The top's
run reports the block: its own cells and eight slices at the slice
run's power.

2 Breakdown
===========

The slice's power by group is listed below.

==================  ==============  ==============
Slice               Release 1.0     Release 1.1
==================  ==============  ==============
macro               41.28 mW        28.38 mW
clock               4.56 mW         4.65 mW
sequential          12.73 mW        12.80 mW
combinational       10.86 mW        10.53 mW
leakage             1.10 mW         1.08 mW
total               69.42 mW        56.36 mW
goal                                57.5 mW
==================  ==============  ==============

The top's own cells are listed below. The top holds no SRAM.

==================  ==============  ==============
Top's own cells     Release 1.0     Release 1.1
==================  ==============  ==============
clock               2.71 mW         2.65 mW
sequential          4.43 mW         4.43 mW
combinational       4.30 mW         5.66 mW
leakage             0.07 mW         0.06 mW
total               11.51 mW        12.81 mW
==================  ==============  ==============

The block's power is listed below.

==========================  ==============  ==============
Block                       Release 1.0     Release 1.1
==========================  ==============  ==============
eight slices                555.4 mW        450.9 mW
top's own cells             11.5 mW         12.8 mW
block, as the top reports   566.9 mW        463.7 mW
goal                                        472 mW
SRAMs' share of the block   58.3%           49.0%
==========================  ==============  ==============

The gates save 13.06 mW a slice, 104.5 mW over the eight, against the
12.9 mW a slice that the specification expected (section 16). The
top's own cells draw 1.3 mW more than in release 1.0, though the top's
RTL did not change and it holds 376 cells fewer. Of its 12.8 mW,
5.6 mW are in its 11,680 buffers, most of them on the record wiring to
the slices, 3.6 mW of it switching power. The slice's timing view
gives its 1,036 record pins 3.25 fF on average, against 1.85 fF in
release 1.0, because the slice's record port buffers stand 13.3 um from
their pins on average, against 7.2 um (the routed slices of run
release_1_1_record and of commit 7f6ce6d rebuilt with its recorded
settings, measured on their DEFs). Why the slice's placement moved
them was not studied.

3 SRAMs
=======

Each SRAM's power from the slice run's ``power/instances.tsv`` is
listed below, without the 2 mW that the drop analysis adds.

=======================  ==============  ==============
SRAM                     Release 1.0     Release 1.1
=======================  ==============  ==============
pair 0 to 3, half A      3.161 mW        1.808 mW
pair 0 to 3, half B      3.159 mW        1.288 mW
=======================  ==============  ==============

The four SRAMs of each half read the same to 0.001 mW. Their leakage
is 0.129 mW. The internal power of a gated SRAM is 55.4% (half A) and
38.3% (half B) of the ungated 3.029 mW, the workload's access rates.

4 Static drop
=============

The static drop of each rail at each level, and its sum over the
levels (``check-ir-sum``, own checks of the same make), is listed
below.

==================  ======================  ======================  =======
Rail                Release 1.0             Release 1.1             Limit
==================  ======================  ======================  =======
slice, VDD          0.54%                   0.28%                   1%
slice, VSS          0.40%                   0.29%                   1%
top, VDD            1.82%                   1.64%                   2%
top, VSS            1.93%                   1.69%                   2%
sum, VDD            2.36%                   1.92%                   3%
sum, VSS            2.33%                   1.98%                   3%
==================  ======================  ======================  =======

The top's straps are narrower in release 1.1 (1.7 um against 2.0 um,
runs/top_grid_markers.rst), which raises the mesh's resistance by 18%;
the lower current more than makes up for it.

5 Revision 2
============

Revision 2's slice draws 56.44 mW in its whole run with ``--record``
(macro 28.38 mW, the same SRAM figures as the base), 0.08 mW more than
the base slice, and its drop is 0.28% on VDD and 0.29% on VSS. Revision 2's top reports 464.3 mW for the block (its own cells and
eight slices of 56.44 mW), within the goal of 472 mW, and drops 1.64%
on VDD and 1.69% on VSS, 1.92% and 1.98% summed with the slice. Its
first whole run had failed its ``levels`` check and left the slices out
of its power and drop; those figures were void, and the figures here
are those of its second run (runs/release_1_1_record.rst).
