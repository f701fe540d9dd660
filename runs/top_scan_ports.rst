.. ------------------------------------------------------------------
.. top_scan_ports.rst
.. Slice scan ports timed in functional mode at the top
.. ------------------------------------------------------------------

==========================
Top scan ports, functional
==========================

1 Problem
=========

The functional constraints time every scan port at 355 ps from the
mean clock arrival, and the slices' views keep their scan arcs. After
the first clock tree of the top, 11 ``scan_in`` and 9 ``scan_out`` ends
missed setup, the worst by 124.1 ps (``make report-timing-cts``, slow
corner)::

  355.0  906.0 v input external delay
   21.8  927.8 v scan_in[15] (in)
   35.4  963.2 v rebuffer2715/Y (BUFx6f_ASAP7_75t_SL)
   ...         (ten BUFx6f, 31 to 40 ps each)
    5.3 1300.1 v u_slice3/scan_in[3] (rtu_slice)
   30.8 1176.1   library setup time
 -124.1   slack (VIOLATED)

The limits of the ports stay as locked, and no exception was needed.

2 Causes
========

Three parts of the path were read against the slice's scan budget of
655 ps, which allows 300 ps for up to 450 um of buffered wire.

Wire. The repeaters were spaced for the estimates' mean wire of
32 ohm/um, 60 um apart, and took 394 ps. The timer's best wire for the
same route on M6 and M7 (12 ohm/um) is 198 ps.

Pin side. All scan ports were on the west edge, while each slice puts
the pins of its chains 2 and 3 at the east end of its south edge.
``u_slice3/scan_in[3]`` lies at x = 558.7 um, some 560 um of spine from
its port, beyond the 450 um of the budget.

View arc. The slice's first scan flops sit behind the hold buffers of
the slice's own flow, so the view gives ``scan_in`` a setup arc of 20
to 47 ps against the slice's clock pin. The slices' clock pins are
reached about 250 ps before the top's mean arrival at the slow corner,
and the 5% derates of both clock paths count against the port. These
take some 50 ps of the 300 ps that the budget leaves for the wire. The
arc belongs to the slice and was not changed.

3 Fixes
=======

The nets between the slices' scan pins and their ports are held to M6
and M7 from the floorplan on, before the first buffer goes in, so that
every repeater takes the range over (``tools/net_layers.tcl``, used by
``flow/wickham_rtu/floorplan.tcl``). Global routing kept to it (76 to
96 um of M6 per repeater on ``scan_out[31]``).

The scan ports of the two east columns are placed on the east edge,
centred on the spine (``flow/wickham_rtu/pins.tcl``). The longest
slice scan wire is now that of ``u_slice1/scan_in[3]``, about 280 um
from the west edge.

The repairs sized the repeaters on estimated wires and left BUFx2 and
BUFx3 on the longest ones (55 to 75 ps a stage), which read 14 ps short
after extraction (``scan_out[29]``, -13.8 ps). After the setup repair
of the clock-tree stage each repeater is made a BUFx8 at least and is
kept from later repairs. Held before that repair, the repeaters kept a
poor spacing, and ``scan_in[15]`` missed by 81 ps.

4 Results
=========

The worst slack of the slice scan ports is listed below (slow corner
for setup, fast for hold, functional mode). The routed row with all
ports west takes ``scan_in`` from the run with BUFx8 repeaters and
``scan_out`` from the run before it.

=========================================  ==========  ==========  =========
Run                                        scan_in     scan_out    Stage
=========================================  ==========  ==========  =========
first tree, all ports west                 -124.1      -55.6       cts
M6 and M7, all ports west                  +10.7       +13.5       cts
M6 and M7, all ports west, extracted       -9.4        -13.8       route
east ports, BUFx8 repeaters, extracted     +88.8       +160.5      final
hold of the last row                       +37.5       +28.9       final
=========================================  ==========  ==========  =========

The worst functional port of the top is now a record bit,
``rec4_data[761]``, at +15.9 ps.

5 Notes
=======

The east-edge scan ports change the top's pin plan, which the
specification leaves open for the scan ports. The reduction of the
slice's scan arc (its first scan flop behind hold buffers) would need
the slice's flow and was not looked at.
