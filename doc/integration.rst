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
runs/. Release 1.0 is commit 7f6ce6d: its release run (run release_1_0)
built both revisions at both levels from a clean checkout, signed off
all four with the release bars and wrote the hand-off files. The base
revision's figures equal those of its first release run, from commit
9627201 (run release_base), on which the sections below draw.

2 Hand-off files
================

``make handoff`` writes the files of every level of both revisions to
``build/handoff/REVISION/LEVEL``, with ``REVISION`` ``base`` or ``eco``
(``make handoff REVISION=eco`` writes one). They are copied from the
level's flow and sign-off runs, or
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

The block's outline is 578.88 x 311.04 um (run release_base). It
may be placed in any of the orientations that its LEF allows
(``SYMMETRY X Y``). The slices are placed in two rows of four, the
south row mirrored about the x axis so that every slice's south edge
faces the 25.92 um spine between the rows. Their places in the routed
top (run release_base) are listed below, as the lower-left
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
from the pin order of the routed DEF (run release_base).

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
insertion delay, flat, limit 595 ps   489.9 ps      340.9 ps      release_base, checks
skew, flat, limit 100 ps              71.1 ps       54.0 ps       release_base, checks
latency in the slice, mean            196.7 ps                    release_base
latency to the top's registers, mean  442.9 ps                    release_base
====================================  ============  ============  ================================

The top's timing models are written with propagated clocks from the
top's final database, one corner a session (run handoff_base). The
models carry no source latency.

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
most 13.0 ps from the mean arrival against 44.4 ps, and those of the
top at most 14.7 ps (run release_base). A slice repairs the hold of its
record inputs as if a record arrived 25 ps before its own mean
arrival, since the top's port registers lie earlier than the slices'
(run flat_hold_views).

7 Power
=======

The supply pins are ``VDD`` and ``VSS``. The slice's pins are its M6
straps, which the top's M7 straps join. The top's pins are on M9,
where it is fed at bump sites every 50 um for each rail, as points on
the M9 straps under a 16 um pad. From the block's lower-left corner the
VDD bumps stand at (25 + 50i, 25 + 50j) um and the VSS bumps at
(50 + 50i, 25 + 50j) um. The static drop limit of 3% a rail is shared
as 1% inside a slice and 2% in the top's grid. The drop is analysed
with 2 mW added to each SRAM's own Liberty power, about 5.2 mW an SRAM,
more than the 2 mW that the plan names, so the figures are on the safe
side.

The figures of the base revision are listed below. Power is that of
the testbench's steady workload. From release 1.1 each ring SRAM's
clock is gated by its access (specification, section 13.1), and the
top's M8 and M9 straps are 1.7 um wide with 1.0 um between them.

=============================  ======================  ======================
Figure                         Release 1.0             Release 1.1
=============================  ======================  ======================
power, one slice               69.4 mW                 56.4 mW
power, block                   566.9 mW                463.7 mW
static drop, slice (1%)        0.54% VDD, 0.40% VSS    0.28% VDD, 0.29% VSS
static drop, top (2%)          1.82% VDD, 1.93% VSS    1.64% VDD, 1.69% VSS
static drop, sum (3%)          2.36% VDD, 2.33% VSS    1.92% VDD, 1.98% VSS
=============================  ======================  ======================

The release 1.0 figures come from run release_1_0 (and release_base,
whose databases it rebuilt), those of release 1.1 from run
release_1_1_record and its own checks. The chip should budget the
block's supply from the release 1.1 figure; every power figure through
an SRAM is an estimate (section 8). The top's M8 and M9 straps repeat
every 5.4 um for each rail, and the slice's M5 straps stand every
2.7 um (runs top_grid, top_grid_markers and slice_grid). The
derivation is in the specification's power grid section.

8 Timing models
===============

The models of both levels are written one corner a session from the
flow's constraints without their driving cells, so that the chip's own
drivers apply. The models of both levels include the block's on-chip
variation, 5% on cells and nets and, in the slice's, 10% on the SRAMs,
so the chip must not derate their arcs again. The corners are listed
below.

=========  =======  =============  ===========  ======================================
Corner     Process  Voltage        Temperature  Use
=========  =======  =============  ===========  ======================================
slow       SS       0.63 V         100 C        setup, the closing corner
typical    TT       0.70 V         25 C         reference
fast       FF       0.77 V         0 C          hold
=========  =======  =============  ===========  ======================================

The SRAM ``fakeram_256x64`` has a typical view only. It is used at
every corner with a 10% derate. The following figures rest on that view and are
estimates: every arc of the slice's and the top's models that passes
through an SRAM, the slice's setup slack of +16.6 ps and hold slack of
+14.4 ps (run release_base), the SRAM power of about 41 mW a slice,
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
final netlists and shifted in simulation (runs release_base and
checks). In revision 2 the slice's chains hold 1,671, 1,684, 1,670 and
1,670 flip-flops (run eco_revision2).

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
continues to the opposite point of the ring. The registers that
differ are listed below.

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
its own sign-off configurations. On release 1.1's base the slice's ECO
adds 226 cells, moves 11, resizes 42 and removes 133, the top's adds 7
and removes 5 (release 1.0: 188, 1, 7 and 100, and 10 and 5), and both
keep pins, pin order, outline and clock tree (runs release_1_1_record,
eco_revision2 and release_1_0). Its hand-off files come from the same rules, from its own
flow and sign-off runs, in ``build/handoff/eco``. Its timing models,
clocks, ports, supplies and scan ports are those of the base; its
figures differ from the base's by the amounts in section 11.

11 Sign-off status
==================

Both revisions are signed off at both levels in release 1.0 (run
release_1_0): each of the four whole sign-off runs ends ``SIGNOFF
PASS`` with the release bars and its figures within 2% of the record,
and the own checks of both revisions pass. Their figures are listed
below.

=================================  ======================  ======================  =====================
Item                               Base                    Revision 2              Run
=================================  ======================  ======================  =====================
slice, whole sign-off              ``SIGNOFF PASS``        ``SIGNOFF PASS``        release_1_0
top, whole sign-off                ``SIGNOFF PASS``        ``SIGNOFF PASS``        release_1_0
setup, slice / top, slow corner    +16.6 / +41.4 ps        +16.0 / +40.6 ps        release_1_0
hold, slice / top, fast corner     +14.4 / +2.7 ps         +12.7 / +2.6 ps         release_1_0
setup, flat, slow corner           +30.8 ps                +25.6 ps                release_1_0, checks
hold, flat, fast corner            +2.8 ps                 +2.7 ps                 release_1_0, checks
insertion, flat, slow / fast       489.9 / 340.9 ps        490.6 / 341.4 ps        release_1_0, checks
skew, flat, slow / fast            71.1 / 54.0 ps          71.8 / 54.5 ps          release_1_0, checks
latency in the slice, mean         196.7 ps                197.0 ps                release_1_0
static drop, summed per rail       2.36% VDD, 2.33% VSS    2.36% VDD, 2.33% VSS    release_1_0, checks
power, block                       566.9 mW                567.3 mW                release_1_0
slice scan chains                  1,670 each (32)         1,671, 1,684, 1,670,    release_1_0, checks
                                                           1,670 in each slice
pin order against the DEF          both levels equal       both levels equal       release_1_0
=================================  ======================  ======================  =====================

11.1 Release 1.1
----------------

Release 1.1 is commit 1dc04cd. It gates each ring SRAM's clock by its
access. Its release run from a clean checkout of that commit, with the
release bars, passed at all four configurations and wrote the hand-off
files of both revisions (run release_1_1, 2 h 11 min). Its figures
equal those of the whole sign-off runs with ``--record`` (run
release_1_1_record) and of the own checks of the same runs. The chip's
view of the block changes only in power, drop and timing figures: no
port, pin, outline or clock changed.

===============================  ====================  ====================  ==========================
Item                             Base                  Revision 2            Run
===============================  ====================  ====================  ==========================
slice, whole sign-off            ``SIGNOFF PASS``      ``SIGNOFF PASS``      release_1_1, release bars
top, whole sign-off              ``SIGNOFF PASS``      ``SIGNOFF PASS``      release_1_1, release bars
power, slice / block             56.4 / 463.7 mW       56.4 / 464.3 mW       release_1_1_record
setup, slice / top, slow corner  +16.4 / +29.6 ps      +15.8 / +30.2 ps      release_1_1_record
hold, slice / top, fast corner   +10.0 / +6.1 ps       +11.1 / +6.1 ps       release_1_1_record
setup, flat, slow corner         +17.9 ps              +17.8 ps              release_1_1_record, checks
hold, flat, fast corner          +6.1 ps               +6.1 ps               release_1_1_record, checks
insertion, flat, slow / fast     491.0 / 344.7 ps      491.8 / 345.2 ps      release_1_1_record, checks
skew, flat, slow / fast          63.4 / 52.3 ps        64.2 / 52.8 ps        release_1_1_record, checks
latency in the slice, mean       197.1 ps              197.4 ps              release_1_1_record
static drop, summed per rail     1.92% VDD, 1.98% VSS  1.92% VDD, 1.98% VSS  release_1_1_record, checks
slice scan chains                1,670 each (32)       1,671, 1,684, 1,670,  release_1_1_record, checks
                                                       1,670 in each slice
===============================  ====================  ====================  ==========================

Revision 2's top's first whole run failed only its ``levels`` check,
on sources copied anew while it ran, which also voided its power and
drop; the figures above are from its second run, which passed
(runs/release_1_1_record.rst).

Not signed off by these runs: the top's views have not been compared
with flat timing arc by arc (flat timing of both levels passes), every
figure through an SRAM rests on its typical-only view (section 8), and
the chip's own timing, drop and antenna checks around the block.
