.. ------------------------------------------------------------------
.. release_1_0.rst
.. Release run of release 1.0, both revisions at both levels
.. ------------------------------------------------------------------

========================
Release run, release 1.0
========================

1 Run
=====

Commit 7f6ce6d was cloned into an empty folder, with an empty build
folder, and the two release commands were run there, one after the
other (21:16:59 to 00:47:03 UTC):

::

  make signoff
  make handoff

``make signoff`` built the base slice to GDS and its views, then the
base top, and wrote both pin orders. It ran ``signoff run
signoff/rtu_slice.toml --release`` and ``signoff run
signoff/wickham_rtu.toml --release``, then, while the own checks of
the base ran beside it, built revision 2 as the ECO on the routed base
slice and on the routed base top (the top's ECO reads the parasitics
of the base top's run), wrote the ECO pin orders and ran ``signoff run
signoff/rtu_slice_eco.toml --release`` and ``signoff run
signoff/wickham_rtu_eco.toml --release``, one run at a time. It ended
with the own checks of revision 2 (``make checks-eco``). Both commands
exited 0. ``signoff/pending`` is empty at that commit.

The verdicts were:

::

  SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS wickham_rtu: 31 passed; not applicable: frozen, antenna, faults
  SIGNOFF PASS rtu_slice_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS wickham_rtu_eco: 32 passed; not applicable: antenna, faults

A release run compares its figures with ``runs/signoff.csv`` and
allows no open item. The record check passed at all four
configurations: the base's figures against those of its first release
run (commit 9627201, run release_base), revision 2's against those of
its whole runs with ``--record``, committed in 7f6ce6d (run
eco_revision2).
At a release the top's extra bench of revision 2 counts for neither
coverage nor mutants, and both passed on the design's own bench. The
``levels`` check of each top read the slice's report of the same run.

The databases of both revisions equal, bit for bit, those of the
project's own build from the same settings: the routed DEFs of all four
levels have the same sha256 as those of the record runs, and the base's
as those of release_base. The ECO stage reported the same counts:

::

  [INFO FLW-0306] eco cells added 188 moved 1 resized 7 removed 100     (slice)
  [INFO FLW-0306] eco cells added 10 moved 0 resized 0 removed 5        (top)

2 Figures
=========

The main figures of the four sign-off runs are listed below.

==================================  ==============  ==============  ==============  ==============
Figure                              Base slice      Base top        ECO slice       ECO top
==================================  ==============  ==============  ==============  ==============
verdict                             PASS            PASS            PASS            PASS
checks passed                       30              31              31              32
setup slack, slow corner (ps)       +16.6           +41.4           +16.0           +40.6
hold slack, fast corner (ps)        +14.4           +2.7            +12.7           +2.6
static drop VDD (%)                 0.54            1.82            0.54            1.82
static drop VSS (%)                 0.40            1.93            0.40            1.93
power of the workload (mW)          69.4            566.9           69.5            567.3
clock insertion, mean (ps)          196.7           442.9           197.0           442.9
port skew (ps)                      13.0            14.7            13.4            14.7
placed cells                        46,024          28,707          46,112          28,712
mutants caught                      26 of 30        29 of 30        27 of 30        29 of 30
lines covered (%)                   99.9            99.7            99.9            99.7
branches covered (%)                98.1            98.5            98.2            98.5
ECO cells added / moved                                             188 / 1         10 / 0
ECO cells resized / removed                                         7 / 100         0 / 5
==================================  ==============  ==============  ==============  ==============

At the ECO top the mutant check left survivors 22 and 108 only;
mutant 110, which had survived the record run, failed the table_enter
case that now runs on every slice (runs/eco_revision2.rst, section
6.2).

The own checks of both revisions passed (checks.rst, sections 2 and
2.1):

.. code-block:: text

   base: scan-shift: PASS, 4 chains, 6680 flip-flops, 256 bits each, shift period 10.0 ns
   base: scan-shift: PASS, 2 chains, 7251 flip-flops, 256 bits each, shift period 10.0 ns
   base: reset-x: PASS
   base: flat_func_SS_setup_ps 30.8
   base: flat_func_SS_hold_ps 17.1
   base: flat_func_SS_skew_ps 71.1
   base: flat_func_FF_setup_ps 209.0
   base: flat_func_FF_hold_ps 2.8
   base: flat_func_FF_skew_ps 54.0
   base: ir_sum_VDD_pct 2.36 (slice 0.54, top 1.82, limit 3)
   base: ir_sum_VSS_pct 2.33 (slice 0.40, top 1.93, limit 3)
   base: ir-sum: PASS
   revision 2: scan-shift: PASS, 4 chains, 6695 flip-flops, 256 bits each, shift period 10.0 ns
   revision 2: scan-shift: PASS, 2 chains, 7251 flip-flops, 256 bits each, shift period 10.0 ns
   revision 2: reset-x: PASS
   revision 2: flat_func_SS_setup_ps 25.6
   revision 2: flat_func_SS_hold_ps 16.9
   revision 2: flat_func_SS_skew_ps 71.8
   revision 2: flat_func_FF_setup_ps 209.3
   revision 2: flat_func_FF_hold_ps 2.7
   revision 2: flat_func_FF_skew_ps 54.5
   revision 2: ir_sum_VDD_pct 2.36 (slice 0.54, top 1.82, limit 3)
   revision 2: ir_sum_VSS_pct 2.33 (slice 0.40, top 1.93, limit 3)
   revision 2: ir-sum: PASS

3 Hand-off
==========

``make handoff`` wrote 14 files a level for both revisions into
``build/handoff/base`` and ``build/handoff/eco``, each with a
``MANIFEST`` that names the run that made each file and the commit.
The pin orders written from the routed DEFs equal the committed
``handoff/*.pins``, as the ``rebuilt`` check of each run found.

* base, rtu_slice: 14 files, rtu_slice, revision base, written at commit 7f6ce6d
* base, wickham_rtu: 14 files, wickham_rtu, revision base, written at commit 7f6ce6d
* eco, rtu_slice: 14 files, rtu_slice, revision eco, written at commit 7f6ce6d
* eco, wickham_rtu: 14 files, wickham_rtu, revision eco, written at commit 7f6ce6d

4 Not checked
=============

The release run does not compare the top's views with flat timing arc
by arc, and every figure through an SRAM rests on its typical-only
view (doc/integration.rst, section 8). Survivors of the mutant checks
that rest on arguments by hand are listed in tb/README.rst, section 6.
