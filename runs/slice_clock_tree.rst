.. ------------------------------------------------------------------
.. slice_clock_tree.rst
.. Slice clock tree: buffer Vt and SRAM clock pins
.. ------------------------------------------------------------------

===================
Slice clock tree
===================

1 Runs
======

``make DESIGN=rtu_slice cts`` on the placed slice, then ``make
report-timing-cts`` at each corner (functional constraints, propagated
clocks, placement parasitics, one corner a session). Before the tree
is built, ``flow/rtu_slice/sram_clock.tcl`` takes the eight SRAM clock
pins off ``clk_trace``. After it, ``flow/rtu_slice/cts.tcl`` joins each
SRAM to the net that feeds the ungated leaf nearest its clock pin,
reads the constraints again with the tree built, and repairs setup
(``scan_en`` at 0) and hold (``scan_en`` free, 10 ps margin).

2 Cause and fix
===============

The first tree came out 292 to 305 ps deep (depth 7 to 8), against
the slice's 200 ps share of the 595 ps insertion limit. Its cells were
RVT (``clkbuf_2_0_0_clk_trace/Y (BUFx24_ASAP7_75t_R)``), because the
tree builder picks its buffers from the libraries when no list is
given, and the flow's ``CTS_ARGS`` replaces the stock arguments. A
tighter ``-max_skew`` (40 against 60 ps) changed nothing. With a list
of LVT buffers the tree was 221 to 246 ps deep, with SLVT buffers 188
to 213 ps, which was kept. The tree's 317 cells add nothing to the
SLVT share that matters (5 to 8% of cells).

The tree builder's figures for each buffer list follow (placement
parasitics, no derates).

==============  ===========  =====  =====  =======================
Tree buffers    Latency, ps  Skew   Depth  Largest slew at a flop
==============  ===========  =====  =====  =======================
library pick    292 to 305   12.9   7-8    45.1 ps
LVT list        221 to 246   25.2   5-6    35.6 ps
SLVT list       188 to 213   25.4   5-6    35.5 ps
==============  ===========  =====  =====  =======================

3 Results
=========

The slice after the tree is summarized below (SLVT tree). Latency
and skew are the timer's, with the 5% derates early and late.

===========================  ===============  ===============
Figure                       Slow corner      Fast corner
===========================  ===============  ===============
setup WNS, TNS               +13.9 ps, 0      +118.6 ps, 0
hold WNS                     +15.5 ps         +10.0 ps
clock latency                168 to 267 ps    109 to 172 ps
skew                         99.3 ps          63.0 ps
===========================  ===============  ===============

The slice then held 40,980 cells in 6,216 um2. Hold repair added
2,992 buffers for 1,843 endpoints, most of them on scan paths.

On the routed and extracted slice the SRAM clock pins arrive at 192 to
206 ps at the slow corner, with the registers (195 to 199 ps for a
sample), and the worst SRAM input hold is +15 ps at the fast corner.

4 Not checked
=============

The skew figure of the timer includes the 5% derates both ways. The
SRAMs hang on the feed nets of their leaves, which places them with
the registers in this run only, and no check holds them there.
