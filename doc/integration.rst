.. ------------------------------------------------------------------
.. integration.rst
.. Integration datasheet of the hardened block
.. ------------------------------------------------------------------

=============================
Wickham-RTU integration notes
=============================

1 Block
=======

Wickham-RTU (module ``wickham_rtu``) is the retirement trace and debug
block of one eight-core cluster, built in ASAP7 and closed at 888 ps
(1.125 GHz) at the slow corner. It is delivered as one hard block of
578.88 x 311.04 um that contains eight copies of the hardened slice
``rtu_slice`` (136.08 x 136.08 um, eight ``fakeram_256x64`` SRAMs
each). It uses M1 to M7 for signals. M8 and M9 carry its power grid
and supply pins.

Each figure below names the run that gave it. The runs are recorded in
runs/. The base revision's layouts were built from commit 2b8dfb7
(slice, run slice_signoff_review) and commit 07f7c64 (top, run
top_signoff_review).

2 Hand-off files
================

``make handoff`` writes the files of every level to
``build/handoff/REVISION/LEVEL`` (``REVISION`` is ``base`` unless
given). They are copied from the level's flow and sign-off runs, or
written from them, and none is committed. Each folder has a
``MANIFEST`` that lists every file with its size, sha256, the run that
made it (a flow stage log or a sign-off run folder) and the commit of
that run. The files of a level are listed below.

======================  ==================================================
File                    Contents
======================  ==================================================
``LEVEL.odb``           routed database, in the router's own format
``LEVEL.def``           routed DEF of the same database
``LEVEL.gds``           GDS, the slices' own merged into the top's
``LEVEL.lef``           abstract (``CLASS BLOCK``)
``LEVEL_slow.lib``      timing model, slow corner
``LEVEL_typical.lib``   timing model, typical corner
``LEVEL_fast.lib``      timing model, fast corner
``LEVEL.v``             final netlist
``LEVEL_slow.spef``     parasitics of the sign-off run, slow corner
``LEVEL_typical.spef``  parasitics of the sign-off run, typical corner
``LEVEL_fast.spef``     parasitics of the sign-off run, fast corner
``LEVEL_func.sdc``      constraints, functional mode
``LEVEL_shift.sdc``     constraints, scan shift mode
``LEVEL.pins``          pin order
======================  ==================================================

The pin order is also committed as ``handoff/rtu_slice.pins`` and
``handoff/wickham_rtu.pins``. It is written by
``scripts/pin_order.py`` from the routed DEF and lists every signal
pin with its direction, layer, edge and centre in um. The order runs
clockwise from the south-west corner: the west edge from south to
north, then the north edge from west to east, the east edge from north
to south and the south edge from east to west. Supply pins are not
listed. The sign-off configuration of each level holds the committed
file equal to the one rebuilt from the DEF (``rebuilt`` check).

The three SPEF files of a level are identical, because the sign-off
runs extracted one set of parasitics for every corner. The constraints
express port budgets from the mean clock arrival at the port
registers through the procedure ``at_mean_arrival`` of the sign-off
command's SDC library, which the chip's timer must provide or replace.

3 Outline and placement
=======================

The block's outline is 578.88 x 311.04 um (run top_signoff_review). It
may be placed in any of the orientations that its LEF allows
(``SYMMETRY X Y``). The slices are placed in two rows of four, the
south row mirrored about the x axis so that every slice's south edge
faces the 25.92 um spine between the rows. Their places in the routed
top (run top_signoff_review) are listed below, as the lower-left
corner of each placed copy.

============  ==========  ==========  ===========  ============
Instance      x (um)      y (um)      Orientation  Row
============  ==========  ==========  ===========  ============
``u_slice0``  25.92       168.48      R0           north
``u_slice1``  164.16      168.48      R0           north
``u_slice2``  302.40      168.48      R0           north
``u_slice3``  440.64      168.48      R0           north
``u_slice4``  25.92       6.48        MX           south
``u_slice5``  164.16      6.48        MX           south
``u_slice6``  302.40      6.48        MX           south
``u_slice7``  440.64      6.48        MX           south
============  ==========  ==========  ===========  ============

The channels between slices in a row are 2.16 um against a limit of
12 um (run checks). The slice's LEF declares ``SYMMETRY X`` for the
mirrored row.

4 Pins
======

The signal pins of each level lie on the edges listed below, counted
from the pin order of the routed DEF (runs slice_signoff_review and
top_signoff_review).

=========  =====  =====  =====  =====  ===============================================
Level      West   North  East   South  Layers
=========  =====  =====  =====  =====  ===============================================
slice      0      1,037  0      404    M3 and M5
top        367    4,148  32     4,148  M3 and M5 on north and south, M4 and M6 on
                                       west and east
=========  =====  =====  =====  =====  ===============================================

Records and halts of cores 0 to 3 enter the north edge and those of
cores 4 to 7 the south edge, in lane order. Configuration, trace
output, clocks, resets, ``scan_en`` and the scan pins of slices 0, 1,
4 and 5 and of the top's own chains are on the west edge. The scan
pins of slices 2, 3, 6 and 7 (``scan_in`` and ``scan_out`` 8 to 15 and
24 to 31) are on the east edge. The ports and their protocols are
given in the interface description.

5 Clocks
========

``clk_trace`` enters at the south-west corner, on M4 at (0.042, 1.164)
um of the west edge, where the cluster's clock spine ends. A trunk runs
up the west column to the middle of the spine, and a balanced tree
reaches each slice's clock pin and the top's registers. ``clk_fabric``
enters on the west edge at (0.042, 142.092) um and drives only the
trace FIFO's read side and the trace output registers. The two clocks
are asynchronous.

The insertion delay to expect from the ``clk_trace`` pin is listed
below. The flat figures time both levels together on the netlists and
parasitics of their sign-off runs.

====================================  ============  ============  ================================
Figure                                Slow corner   Fast corner   Run
====================================  ============  ============  ================================
insertion delay, flat, limit 595 ps   550.1 ps      371.3 ps      checks
skew, flat, limit 100 ps              100.7 ps      64.6 ps       checks (slow corner missed)
latency in the slice, mean            191.7 ps                    slice_signoff_review
latency to the top's own registers    510 ps                      top_signoff_review
====================================  ============  ============  ================================

The top's timing models were written with propagated clocks from the
database of run top_signoff_review (run handoff_base). In the slow
session the tree delivers the slices' clock pins from 264.0 ps and
the top's registers up to 509.2 ps. The models carry no source
latency.

6 Port budgets
==============

The budgets count from the mean clock arrival at the port registers.
The top's budgets, and the share that each slice is given of them with
the top's port buffer and wire charged to the top, are listed below.

==========================  ==========  ===============  ====================================
Ports                       Top         Slice            Slice share
==========================  ==========  ===============  ====================================
records in                  445 ps      485 ps           445, driver 4, band buffer 34
halts out                   445 ps      490 ps           445, band buffer and wire 43
configuration in and out    355 ps
trace output, trace_ready   450 ps                       on ``clk_fabric``
slice to spine, each way                444 ps           registered at both ends, split evenly
scan, functional mode                   655 ps           355 and up to 450 um of buffered wire
any port, shift mode        4.0 ns      5.0 ns
==========================  ==========  ===============  ====================================

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 4 fF in
the sign-off of both levels. The port registers of the slice lie at
most 29.4 ps from the mean arrival against 44.4 ps (run
slice_signoff_review), and those of the top at most 13.0 ps (run
top_signoff_review).

7 Power
=======

The supply pins are ``VDD`` and ``VSS``. The slice's pins are its M6
straps, which the top's M7 straps join. The top's pins are on M9,
where it is fed at bump sites every 50 um for each rail, as points on
the M9 straps under a 16 um pad. From the block's lower-left corner the
VDD bumps stand at (25 + 50i, 25 + 50j) um and the VSS bumps at
(50 + 50i, 25 + 50j) um. The static drop limit of 3% a rail is shared
as 1% inside a slice and 2% in the top's grid, planned at 2 mW for
each SRAM.

The figures of the base revision are listed below. Power is that of
the testbench's steady workload.

=============================  ======================================  ======================
Figure                         Value                                   Run
=============================  ======================================  ======================
power, one slice               68.4 mW, 41.3 mW of it in the SRAMs     slice_signoff_review
power, block                   558.8 mW, 547.3 mW in the slices        top_signoff_review
static drop, slice (1%)        0.92% (6.4 mV)                          slice_signoff_review
static drop, top (2%)          3.50% VDD, 3.42% VSS, missed            top_signoff_review
static drop, top's own cells   up to 1.96%                             top_signoff_review
=============================  ======================================  ======================

The top's drop was measured with each slice drawing its own run's
68.4 mW, far above the planned 2 mW an SRAM, and with M8 and M9 straps
1.6 um wide every 10.8 um for each rail. The grid is being widened to
straps 2.0 um wide every 5.4 um on both layers. A power and drop run
alone on such a trial build gave 1.79% on VDD and 1.90% on VSS
(recorded in top_signoff_review). The widened grid has had no whole
sign-off run, so its drop, its bump points and the hand-off files
built from it are open.

8 Timing models
===============

The models of both levels are written one corner a session from the
flow's constraints without derates and driving cells, so that the
chip's own derate and drivers apply. The corners are listed below.

=========  =======  =============  ===========  ======================================
Corner     Process  Voltage        Temperature  Use
=========  =======  =============  ===========  ======================================
slow       SS       0.63 V         100 C        setup, the closing corner
typical    TT       0.70 V         25 C         reference
fast       FF       0.77 V         0 C          hold
=========  =======  =============  ===========  ======================================

The SRAM ``fakeram_256x64`` has a typical view only. It is used at
every corner with a 10% derate, and the slice's models keep the part
of it that a 5% chip derate leaves out (1.10 / 1.05 late,
0.90 / 0.95 early). The following figures rest on that view and are
estimates: every arc of the slice's and the top's models that passes
through an SRAM, the slice's setup slack of +30.7 ps and hold slack of
+8.4 ps (run slice_signoff_review), the SRAM power of 41.3 mW a slice,
and every static drop figure, which follows from that power.

The top's model omits the top's clock-crossing exceptions between
``clk_trace`` and ``clk_fabric``, which belong to the trace FIFO. A
chip path that crosses the two clocks through the block needs a
constraint of its own. The models time the block's ports only. Flat
timing across the levels is given in section 5 and section 11.

9 Scan
======

Every register is a scan register, and each chain holds registers of
one clock. In shift mode ``scan_en`` is 1 and both clocks run at
100 MHz. Slice ``s`` uses ``scan_in[4s+3:4s]`` and
``scan_out[4s+3:4s]``. The chains are listed below, as traced in the
final netlists and shifted in simulation (run checks).

=========================  ============  ===========  =========================
Chain                      Clock         Length       Count
=========================  ============  ===========  =========================
``scan_in[4s+c]``, slice   clk_trace     1,670        32 (four in each slice)
``scan_in[32]``, top       clk_trace     6,957        1
``scan_in[33]``, top       clk_fabric    294          1
=========================  ============  ===========  =========================

10 Revisions
============

Two revisions ship, with the same outline, pins, macros and clock tree.
The base revision stops writing the ring at a breakpoint. Revision 2
adds a centered-trigger mode to the ring's write-enable logic: with
the mode selected, a breakpoint captures the write pointer and writing
continues to the opposite point of the ring. The base revision ships
as well because the mode has not been approved for the debug tools.
The registers that differ are listed below.

==============================  ==========================  ===========================
Register                        Base                        Revision 2
==============================  ==========================  ===========================
``ID[15:8]`` (top, 0x00)        1                           2
``CTRL[4]`` (slice, 0x00)       reserved, reads 0           selects the centered-trigger
                                                            mode, reads back as written
``CAPTURE`` (slice, 0x05)       reads 0                     the captured write pointer
==============================  ==========================  ===========================

Software tells the revisions apart by ``ID[15:8]``. It can also write
1 to ``CTRL[4]`` with the current enable and mode bits and read it
back, which returns 0 on the base revision. The base revision's ``ID``
reads ``0x57540104`` with four comparators.

Revision 2 is built as an ECO on the base revision's databases and has
its own sign-off configuration. Its hand-off files come from the same
rules (``make handoff REVISION=eco`` with its own build folder and
configuration names). None of its figures exists yet.

11 Sign-off status
==================

The status of the base revision is listed below. Revision 2 has not
been signed off.

=================================  =====================================  ====================
Item                               Result                                 Run
=================================  =====================================  ====================
slice, whole sign-off              ``SIGNOFF PASS``, 27 checks passed     slice_signoff_review
top, whole sign-off                28 checks passed, static drop failed   top_signoff_review
setup, top, slow corner            +12.3 ps                               top_signoff_review
hold, top, fast corner             +3.6 ps                                top_signoff_review
setup, flat, slow corner           +22.1 ps                               checks
hold, flat, fast corner            -0.1 ps, missed                        checks
skew, flat, slow corner            100.7 ps against 100 ps, missed        checks
pin order against the DEF          both levels equal                      handoff_base
=================================  =====================================  ====================

The block is not signed off. The open items stand in
``signoff/pending``: the top's static drop, and the flat skew and hold
misses, of which 68.7 ps of the skew lies inside a slice and the hold
miss is on one record bit (``rec5_data[796]`` into ``u_slice5``). The
slice's run did not judge the ``rebuilt`` check, which was added after
it, and the top's views have not been compared with flat timing.
