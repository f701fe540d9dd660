.. ------------------------------------------------------------------
.. top_scan.rst
.. Scan flip-flops and chains of the top level
.. ------------------------------------------------------------------

====================
Top scan chains
====================

1 Runs
======

``make DESIGN=wickham_rtu cts`` with the scan swap after the floorplan
(``flow/wickham_rtu/floorplan.tcl``) and the stitching after the clock
tree (``flow/wickham_rtu/scan.tcl``, sourced by ``cts.tcl``), then
``make report-timing-cts`` at both corners. The swap follows the
slice's method: every DFFHQN is made again as the SDFH of the same
drive, in LVT, under its own name, with SE on ``scan_en``, and the
clock gates take their LVT cells.

The top has two chains, as the following table shows. The counts are
those of the netlist of the final run; the RTL of the funnel
controller changed in the working tree during these runs (6,993 scan
flops at first, 7,251 at the end).

=========  ============  ==========  =============  ============================================
Chain      Clock         Flops       Clock leaves   Last flop
=========  ============  ==========  =============  ============================================
32         clk_trace     6,957       765            ``gen_column[3].u_funnel_stop.west_data[132]``
33         clk_fabric    294         31             ``u_trace_fifo.lines_left[3]``
=========  ============  ==========  =============  ============================================

Each chain holds the flops of its own clock, found by the timer, and
the stitch fails if any scan flop is on neither clock. No chain ends
on the first stage of a synchronizer (``*.stage1``), and the first and
last flop of each chain, which are port registers, are the ones of the
first and last 200 nearest the mean clock arrival. The scan outputs
are freed from the tie cells that held them low.

2 Stitching and hold
====================

Stitched by location after global placement, as in the slice, every
second link between flops crossed clock leaves up to 140 ps apart, and
the shift-mode hold repair of the clock-tree stage put in 2,861
buffers on 2,309 SI pins::

  [INFO RSZ-0046] Found 2309 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2861 hold buffers.

The chains are therefore stitched once the tree is built. Ordered by
leaf, and by location within a leaf, the links inside a leaf needed no
buffers, but 835 of 1,288 links between leaves still did. Those links
lose the tree's 5% derates over the part of the clock path that the
two flops do not share, about 15 ps where the branches part near the
root, and ordering the leaves by their arrival (later first, in runs of
eight) left 791. The chain now follows the tree depth first, so that
most links join sibling leaves, which share all but their last stage.

The links that needed hold buffers at each ordering are listed below.
The runs differ in other settings of the same day, so only the links
are compared.

=====================================  ==========================
Order                                  Links with hold buffers
=====================================  ==========================
location, after global placement       2,309 SI pins of 6,993
leaf, then location                    835 of 1,288 between leaves
leaf, runs sorted by arrival           791 of 1,292 between leaves
clock tree, depth first                68 of 1,292 between leaves
=====================================  ==========================

3 Scan enable
=============

The setup repair after the tree ran with ``scan_en`` held at 0, as the
functional mode holds it. Its buffer tree was then untimed, and the
repair sized it down until the slices' ``scan_en`` pins saw 2.9 ns of
slew and the 5 ns bound of the flow constraints was missed::

  u_slice7/scan_en (rtu_slice)   2928.8  969.1 5355.3
  -1468.0   slack (VIOLATED)

Setup and hold are now repaired with ``scan_en`` free, as the flow
constraints leave it, and the tree stays timed.

4 Not checked
=============

The shift simulation through both chains (``make
check-scan-shift-top``) was run on the final netlist only after these
runs (see the report of the sign-off run). Chain order and length are
not held to a target by a check of the top's floorplan, which exists
for the slice alone.
