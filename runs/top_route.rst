.. ------------------------------------------------------------------
.. top_route.rst
.. Top global and detailed routing, final and GDS
.. ------------------------------------------------------------------

========================
Top routing and GDS
========================

1 Runs
======

``make DESIGN=wickham_rtu route final`` on the clock-tree top, then
``make report-timing-route`` and ``report-timing-final`` at each
corner. The route stage skips the stock repair at global route; the
hook ``flow/wickham_rtu/route.tcl`` reads the constraints again and
repairs setup with a 5 ps margin, and the new cells are routed in. The
final stage writes ``6_final.odb``, ``.def``, ``.spef``, ``.v`` and the
GDS, into which the routed slice's own GDS is merged (the ring SRAMs
stay empty cells, as in the slice). From the floorplan to GDS the top
took about 9 minutes on 8 threads.

.. image:: wickham_rtu_route.png
   :width: 480

The picture shows the routed top: the slices as their abstracts, the
spine between the rows, the west column with the trace FIFO, and the
scan ports of the east columns on the east edge.

2 Congestion at the west column
===============================

The first global route stopped with congestion at the edge of the west
column::

  [WARNING GRT-1285] 3721 nets must cross the edge of the area from
  (0.0, 0.0) to (26.2, 311.0) um, but at these settings the router
  counts 1595 tracks across it, so the route can't finish.
  [INFO GRT-9011] Tightest area (26.2, 140.2) (28.5, 142.5) um: 2871% of
  what detailed routing can fill

Above the slices only M7 is free, so every net between the column and
the rest leaves through the spine and the two bands. Three causes were
found in turn.

The column's region took only the cells that synthesis names after
their module, the registers. The FIFO's read multiplexer, some 2,500
unnamed cells, went into the spine. ``west.tcl`` now lets a top-level
cell join when more of its nets lead only to members than only to
others, which cuts the fewest nets.

The funnel controller and the configuration decoder talk more to the
funnel and register stops along the spine than to the FIFO and the
pins. With both inside the column the cut was 1,609 nets; with both
outside it is 576. They now stay outside, and the placer puts them at
the west end of the spine.

The region then still held 1,481 crossing nets after the clock tree,
because the placer and legalizer keep every cell of no group out of a
region: 486 clock leaves of the FIFO, 334 buffers of the west pins and
438 repair buffers stood at the west end of the spine. The region is
taken away once global placement is done (``ports.tcl``), and 545
nets cross.

Global routing then ended without overflow::

  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13
  tracks; all have free tracks.

and detailed routing converged with no violation in its first passes.

3 Repair at global route
========================

The stock repair at global route buffered 4,157 nets along the spine
for sharper edges against coupling, which no limit asks for::

  [INFO RSZ-9972] Found 4157 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 4209 buffers in 4011 nets.

With 784 hold buffers behind them the top grew from 29,474 to 34,178
cells, over its ceiling of 30,000. ``SKIP_INCREMENTAL_REPAIR = 1``
leaves that repair out, and the hook repairs timing alone.

Hold is not repaired at global route. On the global routes the top's
registers read some 70 ps later against the slices' clock pins than
after routing and extraction (398 ps against 329 ps at the clock pin of
``gen_column[1].u_funnel_stop.west_data[10]``, fast corner), and the
hold repair there put 2,488 buffers on the paths from the slices into
the funnel and register stops. The hold repair of the clock-tree stage
stands, and the extracted layout meets hold.

4 Results
=========

The top after each stage of the final run is listed below (functional
mode; estimates up to the tree, extracted parasitics from ``route``
on; hold of the placement with ideal clocks).

=========  =========  ========  =========  ========  ======  =========
Stage      Setup,     Hold,     Setup,     Hold,     Cells   Area, um2
           slow, ps   slow, ps  fast, ps   fast, ps
=========  =========  ========  =========  ========  ======  =========
place      +30.8      +9.8      +225.2     +0.1      28,254  4,606
cts        +9.6       +23.9     +196.0     +10.1     28,776  4,586
route      +15.9      +27.9     +201.0     +8.7      28,786  4,611
final      +15.9      +27.9     +201.0     +8.7      28,786  4,611
=========  =========  ========  =========  ========  ======  =========

TNS is 0 for setup and hold at both corners from the tree on. In shift
mode the final top has +182.8 ps of setup and +27.9 ps of hold at the
slow corner, and +8.7 ps of hold at the fast one. No slew, capacitance
or fanout limit is broken at either corner. SLVT cells are 11.9% of
the top's cells, and 33.0% at placement, before the repairs of the
tree stage.

The worst setup path of the final top is the record bit
``rec4_data[761]`` into ``u_slice4`` (+15.9 ps), and the worst hold
path a record bit into ``u_slice0`` (+12.6 ps, fast corner). The
worst slack of each interface is listed below.

==================  ===========  ===========
Interface           Setup, ps    Hold, ps
==================  ===========  ===========
records in          +15.9        +12.6
halts out           +95.4        +74.1
drain out           +130.1       +16.5
drain grant         +189.3       +107.1
register bus in     +316.1       +82.4
register bus out    +323.7       +21.4
breakpoints out     +116.1       +123.2
halt in             +278.5       +96.7
timestamp in        +245.7       +80.8
reset in            +496.7       +85.9
scan in             +88.8        +37.5
scan out            +160.5       +28.9
==================  ===========  ===========

The final stage's own drop analysis, fed over all top straps, gives
4.1 mV on VDD and 3.9 mV on VSS. It needs M8 and M9 to have a
resistance, which the platform leaves out (``flow/wickham_rtu/final.tcl``).
That figure does not use the bump sites of the plan; sign-off's does.

5 Not checked
=============

Flat timing through the slices' netlists was not run. The cell counts
include the 8,557 port buffers and the 4 delay cells of the slices'
clock pins, and leave out taps and fillers.
