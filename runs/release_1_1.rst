.. ------------------------------------------------------------------
.. release_1_1.rst
.. Release run of release 1.1, both revisions at both levels
.. ------------------------------------------------------------------

========================
Release run, release 1.1
========================

1 Run
=====

Commit 1dc04cd was cloned into an empty folder beside the working
checkout, with an empty build folder, and the two release commands were
run there, one after the other (03:40:25 to 05:51:32 UTC, 2 h 11 min,
against 3 h 30 min for release 1.0):

::

  make signoff
  make handoff

``make signoff`` built the base slice to GDS and its views and wrote its
pin order, then started ``signoff run signoff/rtu_slice.toml --release``
and, beside it, built the base top and revision 2's slice as the ECO on
the routed base slice. Revision 2's slice run started as soon as that
slice was built (03:50), the base top's run once the base slice's run
had ended (04:02), revision 2's top flow once the base top's run had
passed its parasitics check (04:07), and revision 2's top run once
revision 2's slice run had ended (04:20). The own checks of the base ran
after the base top's run, those of revision 2 at the end. Both commands
exited 0, and ``signoff/pending`` is empty at that commit.

A first attempt from a clone under the build cache was stopped after
its two slice runs had passed: with no locked limits beside that clone,
the ``lock`` check read not applicable there. The clone used here sits
beside the working checkout, where ``lock`` passed at all four levels.

The verdicts were:

::

  SIGNOFF PASS rtu_slice: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rtu_slice_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS wickham_rtu: 31 passed; not applicable: frozen, antenna, faults
  SIGNOFF PASS wickham_rtu_eco: 32 passed; not applicable: antenna, faults

Each run compared its figures with those of the record runs in
runs/signoff.csv (run release_1_1_record, inputs of commit 19f093a), and
the ``record`` check passed at all four configurations (24 and 27 items
at the two tops). The figures below equal those of the record runs. The
ECO stage reported the same counts as there:

::

  [INFO FLW-0306] eco cells added 226 moved 11 resized 42 removed 133   (slice)
  [INFO FLW-0306] eco cells added 7 moved 0 resized 0 removed 5         (top)

The routed DEFs of this run have the following sha256, for comparison
with later builds of the same commit.

========================  ====================================================================
Level                     sha256 of 6_final.def
========================  ====================================================================
base slice                395e474fe8926b62345ba67397153fe11fbe1e8e655a8e6206ffb7030ba1359c
base top                  104e1eeaffe4afb97efcc98c47f0369a42078ad8b9034dc32ae4297d8b6a18ae
revision 2 slice          e69fb1623bd22edc32d58c0c7a62e278c78f4c46254b6cb39ad51bff4036b14a
revision 2 top            7b279ff60cc874f1bdaaa58897a98935544b547f63417c4ff5d0ff6575a16870
========================  ====================================================================

The record runs' DEFs were not kept, so their equality with these is
not shown by hash. Every figure of the four reports and both ECO counts
are the same.

``make handoff`` wrote 14 files for each level of each revision, in
build/handoff/base and build/handoff/eco.

2 Figures
=========

The main figures of the four sign-off runs are listed below.

==================================  ==============  ==============  ==============  ==============
Figure                              Base slice      Base top        ECO slice       ECO top
==================================  ==============  ==============  ==============  ==============
verdict                             PASS            PASS            PASS            PASS
checks passed                       30              31              31              32
setup slack, slow corner (ps)       +16.4           +29.6           +15.8           +30.2
hold slack, fast corner (ps)        +10.0           +6.1            +11.1           +6.1
static drop VDD (%)                 0.28            1.64            0.28            1.64
static drop VSS (%)                 0.29            1.69            0.29            1.69
power of the workload (mW)          56.4            463.7           56.4            464.3
port skew (ps)                      13.3            10.4            12.8            10.4
placed cells                        45,948          28,331          46,041          28,333
mutants caught                      26 of 30        29 of 30        27 of 30        29 of 30
lines covered (%)                   99.9            99.7            99.9            99.7
branches covered (%)                98.1            98.5            98.2            98.5
ECO cells added / moved                                             226 / 11        7 / 0
ECO cells resized / removed                                         42 / 133        0 / 5
==================================  ==============  ==============  ==============  ==============

The own checks of both revisions passed (checks.rst, sections 2 and
2.1):

.. code-block:: text

   base: scan-shift: PASS, 4 chains, 6680 flip-flops, 256 bits each, shift period 10.0 ns
   base: scan-shift: PASS, 2 chains, 7251 flip-flops, 256 bits each, shift period 10.0 ns
   base: reset-x: PASS
   base: slvt-share: 4.0% (slice), 5.1% (top), PASS
   base: channels: widest 2.16 um, PASS
   base: utilization rtu_slice: 50.9%, target 52% +- 2, PASS
   base: flat_func_SS_setup_ps 17.9, flat_func_SS_insertion_ps 491.0, flat_func_SS_skew_ps 63.4
   base: flat_func_FF_hold_ps 6.1, flat_func_FF_insertion_ps 344.7, flat_func_FF_skew_ps 52.3
   base: ir_sum_VDD_pct 1.92 (slice 0.28, top 1.64, limit 3)
   base: ir_sum_VSS_pct 1.98 (slice 0.29, top 1.69, limit 3)
   revision 2: scan-shift: PASS, 4 chains, 6695 flip-flops, 256 bits each, shift period 10.0 ns
   revision 2: scan-shift: PASS, 2 chains, 7251 flip-flops, 256 bits each, shift period 10.0 ns
   revision 2: reset-x: PASS
   revision 2: slvt-share: 4.1% (slice), 5.1% (top), PASS
   revision 2: flat_func_SS_setup_ps 17.8, flat_func_SS_insertion_ps 491.8, flat_func_SS_skew_ps 64.2
   revision 2: flat_func_FF_hold_ps 6.1, flat_func_FF_insertion_ps 345.2, flat_func_FF_skew_ps 52.8
   revision 2: ir_sum_VDD_pct 1.92 (slice 0.28, top 1.64, limit 3)
   revision 2: ir_sum_VSS_pct 1.98 (slice 0.29, top 1.69, limit 3)

3 What the release does not cover
=================================

Release 1.1 keeps the allocator of release 1.0. Its faults found later,
records dropped around flushes and a stream flush at a half boundary
that drops the half it closed, and the scan enable untimed at sign-off,
are mended on main after commit 1dc04cd (README, section 1) and are not
part of this release.
