.. ------------------------------------------------------------------
.. top_clock_tree.rst
.. Clock tree of the top with scan, slew and slice pins
.. ------------------------------------------------------------------

==================
Top clock tree
==================

1 Runs
======

``make DESIGN=wickham_rtu cts`` on the scan netlist, then ``make
report-timing-cts`` at both corners, and the clock-pin slew at the
typical corner (TT Liberty of the kit and the slice's typical view).
The hook ``flow/wickham_rtu/cts.tcl`` reads the constraints with the
tree built, balances the slices' clock pins, stitches the scan chains
(``runs/top_scan.rst``), repairs setup with a 15 ps margin, reads the
constraints again and repairs once more, sizes the scan-wire repeaters
and repairs hold with a 10 ps margin, with ``scan_en`` free throughout.

2 Clock slew at the trace FIFO
==============================

After the first tree the FIFO's entry registers saw 115 ps of clock
slew at the slow corner. With sink clusters bounded to 20 um the worst
leaf still spanned 21 by 42 um and gave 75 ps, with the same figure at
the typical corner, so the slew came from the wire, not from the cells::

  leaf clkbuf_leaf_16__09405_ BUFx12f_ASAP7_75t_SL drives 18 pins
  bbox x 6.696..27.486 y 165.51..207.9
  Wire capacitance: 15.5

The cause was the region that keeps the FIFO in the west column during
global placement. The placer and legalizer keep every cell of no group
out of a region, so the clock leaves of the FIFO, the buffers of the
west pins and the repair buffers were all put at the west end of the
spine, up to 60 um from their flops: inside the region stood 7,275
members and no other cell. The region is now taken away once global
placement is done (``ports.tcl``). Without it the unbounded tree gave
37.5 ps at the slow corner and 30.9 ps at the typical one on estimated
wires.

The leaves are held to 16 sinks within 18 um, which keeps the worst
register at 35.7 ps (slow, estimated) for about 500 more leaf buffers.
On the extracted final layout the worst clock-pin slew is 26.0 ps at
the typical corner, against the limit of 60 ps.

3 Slice clock pins
==================

The tree put the slices' clock pins up to 26 ps apart (285.6 to
311.1 ps, slow corner), within its skew limit of 40 ps. The record
budgets count from the top's mean arrival, so ``rec2_data[761]`` into
the earliest slice missed setup while the same bit into the latest met
it::

  445.0  993.3 v input external delay
   29.9 1025.7 v input6644/Y (BUFx2_ASAP7_75t_L)
  251.2 1139.2   clock network delay (propagated)
 -111.6 1000.6   library setup time
  -25.8   slack (VIOLATED)

The records' window is narrow: the same bits had 23.8 ps of hold at
the fast corner. Tightening ``-max_skew`` to 25 ps brought the pins
within 13 ps, but deepened the whole tree by 50 ps (slices' flops at
597 ps, over the 595 ps limit of insertion). The hook now adds
BUFx2 delay cells ahead of each slice clock pin that lies more than
3 ps before the latest one. In the final run four cells were added, to
within 3 ps of 312.0 ps.

4 Results
=========

The tree and the timing after the clock-tree stage of the final run
are listed below (functional mode, placement estimates).

==============================  ===========  ===========
Figure                          First tree   Final run
==============================  ===========  ===========
setup WNS, slow                 -124.1 ps    +9.6 ps
hold WNS, slow                  +35.5 ps     +23.9 ps
setup WNS, fast                 +93.1 ps     +196.0 ps
hold WNS, fast                  +12.4 ps     +10.1 ps
clk_trace latency (CTS)         277-553 ps   289-534 ps
leaf buffers, clk_trace         ..           776
worst register slew, slow       115 ps       35.7 ps
cells                           27,338       28,776
cell area                       3,924 um2    4,586 um2
==============================  ===========  ===========

After routing and extraction the mean clock arrival at the top's
registers is 488.8 ps at the slow corner and 329.0 ps at the fast one,
and every port register lies within 8.5 ps of it (limit 44.4 ps).

5 Not checked
=============

The flat insertion delay and skew through the slices were not run
here (``make check-flat-timing``). The leaf bound was chosen on
estimated slew and cell count, not compared on routed layouts.
