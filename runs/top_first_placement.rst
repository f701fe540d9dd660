.. ------------------------------------------------------------------
.. top_first_placement.rst
.. Top placed and clocked on the real slice views
.. ------------------------------------------------------------------

=================================
Top on the real slice views
=================================

1 Runs
======

``make DESIGN=wickham_rtu place`` first on the views of the placed
slice (``SLICE_VIEW_STAGE = placed``), then on those of the final
slice, then ``make DESIGN=wickham_rtu cts``. Timing is read at the slow
corner in functional mode with ideal clocks at placement, and with
propagated clocks after the tree (``make report-timing``,
``report-timing-cts``), and at each slice interface by a query of the
worst path through the slice pins of that interface. ``make
check-flow`` is clean in functional and shift mode on both placements.
Earlier runs on the provisional views are estimates and are not
compared here.

The die follows from the slice outline (136.08 um square): 578.88 by
311.04 um (1.86:1), with bands of 6.48 um at the north and south
edges, a spine of 25.92 um, channels of 2.16 um between the slices
and east of them, and a west column of 25.92 um, its least width.

2 Results
=========

The top at each step is summarized below (slow corner, hold of the
placements with ideal clocks).

===============================  ===========  ===========  ===========
Figure                           Placed       Final        Final views,
                                 views        views        clock tree
===============================  ===========  ===========  ===========
setup WNS, slow                  -178.4 ps    -153.9 ps    -124.1 ps
setup TNS, slow                  -1,556 ps    -5,863 ps    -1,191 ps
hold WNS, slow                   +23.4 ps     +25.6 ps     +35.5 ps
setup WNS, fast                  ..           +112.7 ps    +93.1 ps
hold WNS, fast                   ..           +9.2 ps      +12.4 ps
cells (port buffers)             26,496       27,077       27,338
                                 (8,656)      (8,584)      (8,584)
cell area                        3,882 um2    3,955 um2    3,924 um2
SLVT share                       35.6%        36.0%        9.5%
===============================  ===========  ===========  ===========

Without its port buffers the top holds 18,493 cells against a plan of
15,000. With them it holds 27,077, under the ceiling of 30,000 by
2,900 cells, and routing and repair still add cells.

The worst setup path through each slice interface on the final views
at placement is listed below.

================  ===========  ================================================
Interface         Slack, ps    Worst path
================  ===========  ================================================
records in        +120.8       ``rec6_data[761]`` to ``u_slice6``
halt out          +199.5       ``u_slice1`` to ``halt_req[1]``
drain out         +96.9        ``u_slice4/drain_valid`` to the funnel control
drain grant       +166.0       funnel stop of column 2 to ``u_slice3``
register bus in   +319.1       register stop of column 3 to ``u_slice3``
register bus out  +346.4       ``u_slice7`` to the register stop of column 3
breakpoints out   +41.5        ``u_slice7/bp_hit[2]`` to the cross trigger
halt in           +170.5       cross trigger to ``u_slice3/halt_in``
timestamp in      +344.9       timestamp column to ``u_slice7``
reset in          +542.8       column reset to ``u_slice3``
scan in           -128.3       ``scan_in[12]`` to ``u_slice3`` (11 ends fail)
scan out          -104.6       ``u_slice3/scan_out[2]`` to ``scan_out[14]`` (9)
================  ===========  ================================================

3 Causes
========

Every functional interface of the slices meets. The misses are of two
kinds. At placement the worst paths run from ``trace_ready`` (450 ps
on the fabric clock) through the FIFO's read enable into the 256
``trace_data`` registers of the trace FIFO, 127 of them failing by up
to 154 ps. The repair after the clock tree closed them (+70.5 ps).

What remains after the tree are scan paths in functional mode. The
slice views keep the arcs of ``scan_in`` and ``scan_out``, because they
are written with ``scan_en`` free, and the functional SDC times the
scan ports at 355 ps on ``clk_trace``. ``scan_in[15]`` crosses some
500 um of spine to ``u_slice3`` through ten buffers (390 ps), and the
slice's first scan flop sits behind hold buffers (setup arc +30.8 ps),
which ends 124 ps late. The check notes the same pessimism
(``STA-3793``, tied ``scan_en`` pins). These paths carry no data with
``scan_en`` at 0.

The stock clock tree of the top was built of RVT buffers, 395 to 636
ps deep with 241 ps of skew (depth 7 to 13), and its repair put in
6,160 hold buffers and still left -16.5 ps of hold. With SLVT buffers
and ``-max_skew 40`` the top's registers sit at up to 553 ps, the slice
clock pins at 277 to 300 ps (their own insertion follows inside), and
128 hold buffers were enough.

4 Open points
=============

The scan paths fail sign-off's functional mode as they stand. The
constraints' owner has to decide between an exception with its reason
and a budget for the scan ports that matches the slice's 655 ps. The
clock pins of the trace FIFO's entry registers see 115 ps of slew at
the slow corner (``u_trace_fifo.gen_entry[7].word[159]``), against the
60 ps clock-pin limit of ASAP7 at typical. One SLVT ``BUFx16f`` leaf
drives 43 of them, behind the entry's clock gate. The tree builder
aims at 37.5 ps only where the rows have room, and the west column
that holds the FIFO is crowded, so that column needs room or smaller
leaf clusters. The top
flip-flops are not scan flops yet (no swap in the top's flow). The
top was not routed, and the fast corner after the tree and the shift
mode were not looked at path by path.

Pictures: ``build/flow/wickham_rtu/results/3_place_slice_placed.png``
(placed views) and ``build/flow/wickham_rtu/results/3_place.png``
(final views).
