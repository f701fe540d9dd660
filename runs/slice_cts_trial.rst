.. ------------------------------------------------------------------
.. slice_cts_trial.rst
.. First clock tree of the slice, constraints read again
.. ------------------------------------------------------------------

==========================
Slice clock tree: trial
==========================

1 Run
=====

``make cts`` on the placed slice of the CI flow record, then
``make report-timing-cts``: slow corner, functional constraints,
propagated clocks, placement parasitics. The stock repair after the
tree is skipped. The hook ``flow/rtu_slice/cts.tcl`` sets
``clock_tree_built``, sources the flow's SDC again, so that port
budgets count from the mean clock arrival, repairs setup with
``scan_en`` held at 0 and hold with it free, and legalizes. The
results are listed below.

=============================  ===============================
Figure                         Result
=============================  ===============================
insertion delay                179.0 to 197.7 ps
skew                           18.7 ps
largest slew at a register     40.3 ps
setup WNS, TNS (func)          +32.9 ps, 0
hold WNS (func, slow)          +25.6 ps
hold buffers                   3,417 (3,272 in the last round)
cells, cell area               41,368, 6,262 um2
SLVT share                     6.4%
=============================  ===============================

2 Findings
==========

The LVT tree stays inside the slice's 200 ps share of insertion
delay. Most hold buffers sit on the scan paths, where a flip-flop
feeds its neighbour's SI directly, and they add 2.4% of cell area.
With ``scan_en`` free, as the flow's SDC leaves it, the SE pins miss
setup by 478 ps at the 888 ps period, the same constraint fault as at
placement.

3 Not run
=========

The fast corner, routing and extraction were not run. The SRAM clock
pins were left on the tree builder's own macro branch.
