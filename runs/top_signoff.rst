.. ------------------------------------------------------------------
.. top_signoff.rst
.. First whole sign-off run of the routed top
.. ------------------------------------------------------------------

===================
Top sign-off, first
===================

1 Run
=====

``signoff run signoff/wickham_rtu.toml --out build/signoff/wickham_rtu -j 8``
on the top rebuilt from commit 77f078c (RTL of commit 6f90ef1, before
the second review's changes), with the slice built from the same commit.
The run took about 70 minutes, most of it in the timing audits of the
8,692 ports (func and shift at the slow corner, one thread each) and in
the mutants (52 minutes). The verdict was::

  SIGNOFF FAIL wickham_rtu (not signed off): 27 passed; failed: crossings, levels, record

2 Results
=========

Every check of the layout, its timing and the function passed:
placement, size, structure, design, grid, parasitics, electrical,
slack, corners, equiv, macros, coverage, rtl, bench, routing, gatesim,
power, lvs, ir, mutants, drc, exceptions, clocks, constrained, sdc and
goals. The figures are listed below.

======================  =====================================================
Figure                  Sign-off
======================  =====================================================
setup slack             +23.0 ps (func, slow corner)
hold slack              +8.1 ps (func, fast corner)
clock latency           451 ps (mean, the top's own registers)
clock skew              21.3 ps
port skew               5.2 ps
own cells               29,381 placed, 16,124 synthesized
cell area               4,657 um2
power                   13.3 mW, the top's own cells (no slice run yet)
static drop             0.40% (2.8 mV), limit 2%, fed at 324 points a rail
======================  =====================================================

3 Failures
==========

``crossings`` found 4,190 unlisted crossings: the configuration named a
FIFO instance ``u_fifo``, which is ``u_trace_fifo`` in the RTL. The
entries now name the pointers and handshake registers as synchronizers
and the FIFO words into ``trace_data`` and ``lines_left`` as qualified
data::

  fail synchroniser/u_fifo*: u_fifo*: matches no crossing that an earlier entry has not taken
  fail qualified/u_fifo*: u_fifo*: matches no crossing that an earlier entry has not taken

``levels`` fails because the slice built on this machine had no whole
run of its own, and ``record`` because ``runs/signoff.csv`` had no row
for the top. The slice's power is therefore not in the power and drop
figures above; the next run follows a whole run of the slice.

4 Not checked
=============

Flat timing across both levels needs the slice's own sign-off netlist
and parasitics, and was not run on this build.
