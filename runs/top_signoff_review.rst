.. ------------------------------------------------------------------
.. top_signoff_review.rst
.. Top sign-off after the second review's changes
.. ------------------------------------------------------------------

===========================
Top sign-off, second review
===========================

1 Run
=====

``signoff run signoff/wickham_rtu.toml -j 8 --record --out build/signoff/wickham_rtu``
on the top built from commit 07f7c64, over the slice of the passing
slice run (runs/slice_signoff_review.rst). It took 72 minutes, most of
it in the timing audits of the 8,692 ports and in the mutants (63
minutes). The verdict was::

  SIGNOFF FAIL wickham_rtu (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

The row ``wickham_rtu:ir:*`` went into ``signoff/pending`` after this run
had started, so the run did not read it. With it the verdict is open.

2 Results
=========

Every other check passed, ``levels`` among them, which reads the slice's
own passing run. The figures are listed below.

======================  =====================================================
Figure                  Sign-off
======================  =====================================================
setup slack             +12.3 ps (func, slow corner)
hold slack              +3.6 ps (func, fast corner)
clock latency           510 ps (mean, the top's own registers)
clock skew              33.8 ps
port skew               13.0 ps
own cells               28,587 placed, 15,739 synthesized
cells, both levels      284,425
power                   558.8 mW, 547.3 mW of it in the eight slices
static drop             3.50% (24.5 mV) on VDD, 3.42% on VSS, limit 2%
mutants                 28 of 30 (93.3%), control 19 of 20
======================  =====================================================

3 Static drop
=============

Fed at the bump sites (324 points a rail), the drop is worst at the
slices' own nodes::

  fail drop/VDD: 3.5031 % (at most 2), 24.5 mV at u_slice3 (508.68, 236.337)
  fail drop/VSS: 3.4219 % (at most 2), 24 mV at u_slice1 (232.2, 235.953)

Each slice draws the 68.4 mW of its own run, 41.3 mW of it in its eight
SRAMs by their Liberty views, where the plan counted 2 mW an SRAM. The
top's own cells see up to 1.96%. The first run of the top, without the
slices' power, read 0.40%. The M8 and M9 straps carry 1.6 um of every
10.8 um for each rail. A trial build with 2.0 um straps every 5.4 um on
both layers, its bump points regenerated, gave 1.79% on VDD and 1.90% on
VSS (``signoff run ... --only power,ir``); it has had no whole run, so
the grid stands as it was run here.

4 Not checked
=============

Flat timing is recorded in runs/checks.rst: skew 100.7 ps at the slow
corner and hold -0.1 ps on one record bit at the fast corner miss.
