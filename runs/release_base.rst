.. ------------------------------------------------------------------
.. release_base.rst
.. Release run of the base revision at both levels
.. ------------------------------------------------------------------

===========================
Release run, base revision
===========================

1 Run
=====

Commit 9627201 was cloned into an empty folder, with an empty build
folder, and ``make signoff`` was run there (16:27 to 18:19 UTC). It
built the slice to GDS and its views, then the top, wrote both pin
orders, ran ``signoff run signoff/rtu_slice.toml --record`` and
``signoff run signoff/wickham_rtu.toml --record``, and ran ``make
checks``. It exited 0. ``signoff/pending`` was empty at that commit.
The slice's and the top's databases were the same, bit for bit, as
those rebuilt in the project's own build from the same settings.

The verdicts were:

::

  SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS wickham_rtu: 30 passed; not applicable: frozen, antenna, faults, record

``record`` is not applicable in a run that records: the run wrote its
figures to ``runs/signoff.csv`` (21 at the slice and the top's set),
and the file was committed afterwards. ``frozen`` and ``faults`` have
no entries in the base configurations. ``antenna`` had nothing to
judge.

2 Figures
=========

The main figures of both levels are listed below.

==================================  ====================  ====================
Figure                              Slice                 Top
==================================  ====================  ====================
setup slack, slow corner            +16.6 ps              +41.4 ps
hold slack, fast corner             +14.4 ps              +2.7 ps
static drop, VDD / VSS              0.54% / 0.40%         1.82% / 1.93%
power of the workload               69.4 mW               566.9 mW
clock insertion, mean               196.7 ps              442.9 ps
clock skew / port skew              22.7 / 13.0 ps        35.2 / 14.7 ps
placed cells                        46,024                28,707 own
synthesized cells                   33,590                15,883
mutants caught                      26 of 30              29 of 30
lines, branches covered             99.9%, 98.1%          99.7%, 98.5%
==================================  ====================  ====================

The own checks of the run are listed in checks.rst. Flat timing gave
setup +30.8 ps and hold +17.1 ps at the slow corner, hold +2.8 ps at
the fast one, an insertion delay of 489.9 ps and skew of 71.1 ps (slow)
and 54.0 ps (fast). The drop summed per rail is 2.36% on VDD and 2.33%
on VSS.

3 Changes that led here
=======================

The release needed four attempts. The first stopped in the top's
floorplan, because ``make signoff`` handed the slice's tap-cell hook
to the top (fixed in faf1394). The second failed the slice's drop on
VDD by 0.02 points (run slice_grid). The third failed only the pin
order check, since the denser M5 straps moved the slice's north pins,
and the top on the new views missed hold by 4.4 ps on 104 record bits
(run flat_hold_views). Each was stopped once its failure was known.

4 Not checked
=============

This run does not compare its figures with a recorded set. The
revision-2 configurations were not part of it (runs/eco_revision2.rst).
