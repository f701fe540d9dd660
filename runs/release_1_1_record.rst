.. ------------------------------------------------------------------
.. release_1_1_record.rst
.. Record runs of release 1.1, both revisions at both levels
.. ------------------------------------------------------------------

============================
Record runs, release 1.1
============================

1 Runs
======

The figures of release 1.1 were recorded in runs/signoff.csv by whole
sign-off runs with ``--record``, in the project's own build, which
started empty. The inputs of every run are those of commit 19f093a;
later commits change documents only.

``make signoff SIGNOFF_FLAGS=--record`` was started at about 10:12 UTC
at commit e13face, whose base inputs equal those of 19f093a. It built
the base slice by 10:16:58, with synthesis, then the base top beside
the base slice's run, and revision 2's slice, and ran:

- ``signoff run signoff/rtu_slice.toml --record -j 7``: ``SIGNOFF
  PASS``, 29 passed (10:16 to 10:51);
- the base top's run and revision 2's slice run from 10:51.

Two faults of revision 2 came out on the way, and the runs of
revision 2 and the base top were made again by hand with the same
commands:

- Revision 2's slice ended its equivalence check with four registers
  undecided. The ECO now hands sign-off the netlist that it implements
  (runs/eco_release_1_1.rst, section 3; commit 47d68bc). The slice's
  run of 10:51 then passed, but was made again after the second fault.
- Revision 2's top failed its slack check on the slice view's minimum
  period (893 ps against 888). The ECO slice's repair round now goes on
  to its target (commits 8e6e907 and 19f093a; runs/eco_release_1_1.rst,
  section 4). In stopping that top's run by its process group, the
  make of the record runs was stopped too, with the base top's run
  about 95 minutes in, so that run was made again.

The runs by hand, all from the same build:

::

  signoff run signoff/wickham_rtu.toml --record -j 6 --out build/signoff/wickham_rtu
  make eco-slice
  make handoff-pins REVISION=eco HANDOFF_LEVELS=rtu_slice
  signoff run signoff/rtu_slice_eco.toml --record -j 4 --out build/signoff/rtu_slice_eco
  make eco-top          # once the base top's run had passed its parasitics check
  make handoff-pins REVISION=eco HANDOFF_LEVELS=wickham_rtu
  signoff run signoff/wickham_rtu_eco.toml --record -j 6 --out build/signoff/wickham_rtu_eco
  make -k checks
  make check-ir-sum     # again, once the base top's report was written
  make -k checks-eco

The verdicts were:

::

  SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS wickham_rtu: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF FAIL wickham_rtu_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record
  SIGNOFF PASS wickham_rtu_eco: 31 passed; not applicable: antenna, faults, record   (made again, 15:21 to 17:22 UTC)

Revision 2's top failed ``levels`` alone: "rtu_slice: no run of its
own has judged this GDS". The GDS had not changed, but ``make -k
checks-eco``, started at 15:04 beside the run, copied the patched
sources to build/eco/tree again, because an edit to tb/README.rst (a
copied file) had changed the tree's inputs, and the run's check of the
slice no longer matched the slice's run. The same check alone then
passed (``signoff run signoff/wickham_rtu_eco.toml --only levels``, run
t_levels). With no slice run matched, the top's power and drop left the
slices out (12.81 mW, 0.36% and 0.30%), so those figures of the run are
void, and its record in runs/signoff.csv was not kept. The run was
started again at 15:21 UTC, after the ECO configuration's bump feed
points were generated again to match the base's (commit 8529192), with
nothing in the sources touched while it ran. It ended ``SIGNOFF PASS``
at 17:22 UTC, and its record is the one in runs/signoff.csv.

The ``record`` check is not applicable in a run with ``--record``,
which writes the figures instead of comparing them. The base top's run
took 2 h 43 min (12:16 to 14:59 UTC) beside two other runs and the
test command of the project; its DRC and its single-threaded timing
audits took most of it.

1.1 Rebuild from a clean clone
------------------------------

A clean clone of commit ddfa06c, with an empty build folder, built the
four levels with the flow alone (``make DESIGN=rtu_slice final
abstract``, ``make DESIGN=wickham_rtu final``, ``make eco-slice`` and
``make eco-top``, the last with the base top's fast-corner parasitics
of the record run copied to its place) in 21 minutes (15:32 to 15:53
UTC), beside revision 2's top's run. The routed DEFs of all four levels
and the ECO slice's netlist for sign-off have the same sha256 as those
of the record runs.

2 Figures
=========

==================================  ==============  ==============  ==============  ==============
Figure                              Base slice      Base top        ECO slice       ECO top
==================================  ==============  ==============  ==============  ==============
verdict                             PASS            PASS            PASS            PASS
setup slack, slow corner (ps)       +16.4           +29.6           +15.8           +30.2
hold slack, fast corner (ps)        +10.0           +6.1            +11.1           +6.1
static drop VDD (%)                 0.28            1.64            0.28            1.64
static drop VSS (%)                 0.29            1.69            0.29            1.69
power of the workload (mW)          56.4            463.7           56.4            464.3
clock insertion, mean (ps)          197.1           448.6           197.4           448.6
port skew (ps)                      13.3            10.4            12.8            10.4
placed cells                        45,948          28,331          46,041          28,333
ECO cells added / moved             -               -               226 / 11        7 / 0
==================================  ==============  ==============  ==============  ==============

The ECO top's column is that of its second run. The release run from a clean checkout, with the release bars,
compares its figures with these records.
