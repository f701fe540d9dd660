.. ------------------------------------------------------------------
.. slice_signoff.rst
.. First whole sign-off run of the routed slice
.. ------------------------------------------------------------------

=====================
Slice sign-off, first
=====================

1 Run
=====

``signoff run signoff/rtu_slice.toml --out build/signoff/rtu_slice -j 8``
on the final slice of the route record (``6_final.def``,
``6_final.gds``, ``1_synth.v``). It took 28 minutes and peaked under
15 GB. The verdict was::

  SIGNOFF FAIL rtu_slice (not signed off): 24 passed; failed: coverage, mutants, gatesim, record

2 Layout and timing
===================

Every check of the layout and its timing passed: placement, grid, lvs,
electrical, parasitics, slack, corners, macros, equiv, routing, ir,
drc, clocks, constrained, sdc and exceptions. Its figures are listed
below.

======================  ==================================================
Figure                  Sign-off
======================  ==================================================
setup slack             +16.6 ps (``scan_in[3]`` to ``s2_ts_sync`` SI)
hold slack              +9.0 ps
clock latency           194 ps (mean)
clock skew              60.9 ps
port skew               44.0 ps, limit 44.4 (``u_regs.reg_rdata[22]``)
clock slew, typical     27.4 ps, limit 60
static drop             0.68% VDD, 0.62% VSS, limit 1%
cell area               6,379 um2
======================  ==================================================

The port skew passes by 0.4 ps. The register ``u_regs.reg_rdata[22]``
is clocked at 238 ps against a mean of 194 ps, the latest of the tree
in the flow's reports too, and the next change of the slice can break
it.

3 Failures
==========

The failed checks are the bench's and the record's, not the layout's.
Each stands in ``signoff/pending``.

``coverage``: the top bench's run ``test=reset_fabric`` fails
(``224 lines lost across the fabric reset, headers count 229``), so no
coverage is measured.

``mutants``: ``22 of 30 caught``, 73.3% against at least 85%.

``gatesim``: all 22 gate-level runs fail, on the synthesized netlist
as on the final one, with ``[717] beat where a header is due is not a
header``. From an all-ones start the funnel assertion ``beats meet at
column 3`` stops the run. The RTL bench passes and equivalence is
proved with ``scan_en`` at 0, so the outputs depend on registers that
reset leaves open, and the netlists start them differently from the
RTL. The layout flow plays no part, since the synthesized netlist
fails alike.

``record``: ``runs/signoff.csv`` has no row for the slice. A whole run
with ``--record`` is left until the checks above pass.
