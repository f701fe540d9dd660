.. ------------------------------------------------------------------
.. interface.rst
.. Ports, registers and ordering rules of Wickham-RTU
.. ------------------------------------------------------------------

=========================
Wickham-RTU interface
=========================

1 Top ports
===========

The ports of ``wickham_rtu`` are listed by interface below. Core ``c``
runs from 0 to 7. Every input is sampled and every output is driven at
the rising edge of the clock named.

================  ==========================================  ===============  ============================================
Interface         Ports                                       Clock            Edge
================  ==========================================  ===============  ============================================
records           ``rec<c>_valid[3:0]``, ``rec<c>_data``      ``clk_trace``    north for cores 0 to 3, south for 4 to 7,
                  ``[1031:0]``                                                 beside the core's slice, in lane order
halts             ``halt_req[7:0]``                           ``clk_trace``    bit ``c`` just east of core ``c``'s records
configuration     ``cfg_in_valid``, ``cfg_in_data[31:0]``,    ``clk_trace``    west
                  ``cfg_in_ready``, ``cfg_out_valid``,
                  ``cfg_out_data[31:0]``, ``cfg_out_ready``
trace output      ``trace_valid``, ``trace_data[255:0]``,     ``clk_fabric``   west
                  ``trace_ready``
clocks, resets    ``clk_trace``, ``rst_trace_n``,                              ``clk_trace`` at the south-west corner,
                  ``clk_fabric``, ``rst_fabric_n``                             the rest west
scan              ``scan_en``, ``scan_in[33:0]``,             both             west
                  ``scan_out[33:0]``
================  ==========================================  ===============  ============================================

1.1 Records
-----------

Lane ``l`` of core ``c`` is at ``rec<c>_data[258l+257:258l]`` and is
valid when ``rec<c>_valid[l]`` is high. There is no back-pressure. The
record layout is given in the specification, section 3.

1.2 Halts
---------

``halt_req[c]`` rises 5 cycles after the cycle in which a record that
hits a selected breakpoint is valid at the pins, and stays high until a
resume write to ``HALT`` (section 4.2) takes effect.

``halt_req[c]`` gates core ``c``'s clock: high in cycle ``n``, it
suppresses the core's clock edge at the end of cycle ``n``, and the core
keeps showing the records of cycle ``n``. The design therefore ignores
``rec<c>_valid`` in every cycle that follows a cycle with ``halt_req[c]``
high: records shown then are neither traced nor compared. A core that
is not gated this way must not retire records in those cycles, since
they are lost.

1.3 Configuration
-----------------

A word moves on ``cfg_in`` when ``cfg_in_valid`` and ``cfg_in_ready``
are both high at a clock edge, and on ``cfg_out`` when ``cfg_out_valid``
and ``cfg_out_ready`` are both high. ``cfg_out_valid`` and
``cfg_out_data`` hold until the word moves. The packet format is given in
the specification, section 7.4.

1.4 Trace output
----------------

A beat moves when ``trace_valid`` and ``trace_ready`` are both high at a
rising edge of ``clk_fabric``. ``trace_valid`` and ``trace_data`` hold
until the beat moves. Beats come in bursts, each a header beat followed
by the number of lines that the header states.

1.5 Scan
--------

In shift mode (``scan_en`` high) every ring SRAM is clocked at each
shift edge, with its chip enable taken from the registers being
shifted, so the SRAMs' contents are not defined after a shift, as in
release 1.0. From release 1.1 each SRAM's clock passes a clock gate
whose test pin is ``scan_en``; in functional mode and at capture the
gate passes only the cycles that access the SRAM (specification,
section 13.1). No port, register or port timing changed with it.

2 Slice ports
=============

The ports of ``rtu_slice`` are listed below. All are on ``clk_trace``.

==================  ====================================  ======  ==============================================
Interface           Ports                                 Edge    Timing
==================  ====================================  ======  ==============================================
records, halt       ``rec_valid[3:0]``,                   north   ``halt_req`` is a register output
                    ``rec_data[1031:0]``, ``halt_req``
drain               ``drain_data[255:0]``,                south   one beat 3 cycles after each grant
                    ``drain_valid``, ``drain_last``,
                    ``drain_lines[4:0]``,
                    ``drain_grant``
register bus        ``reg_valid``, ``reg_write``,         south   read data 2 cycles after ``reg_valid``
                    ``reg_addr[7:0]``,
                    ``reg_wdata[31:0]``,
                    ``reg_rvalid``, ``reg_rdata[31:0]``
breakpoints, halt   ``bp_hit[COMPARATORS-1:0]``,          south   ``bp_hit`` is a register output
                    ``halt_in``
timestamp           ``ts_value[47:0]``, ``ts_sync``       south
clock, reset, scan  ``clk_trace``, ``rst_n``,             south   ``rst_n`` is synchronous
                    ``scan_en``, ``scan_in[3:0]``,
                    ``scan_out[3:0]``
==================  ====================================  ======  ==============================================

3 Requests that meet
====================

The outcome where two requests can meet on one address or resource is
given in the following table.

=============================================  ===============================================================
Case                                           Outcome
=============================================  ===============================================================
configuration write to a comparator while      A record compared in S1 in or after the cycle in which the new
records are compared                           value is registered uses it, and an earlier one the old value.
                                               Seen from the top's pins, a record valid at least 16 cycles
                                               after the write's data word moved on ``cfg_in`` uses the new
                                               value. Closer than that, the order is free.
resume write and a new selected hit in         The hit wins and the halt stays set.
one cycle
flush request at a half end                    The flush closes the half of ``STATUS[8:0]``, in which its
                                               cycle began. When its padded lines spill into the other half,
                                               the writer goes on after them there, so the half is entered
                                               once. A disable's spilled lines close that half too, and the
                                               next trace starts at line 0 of the half in which the flush
                                               began.
the drain and the writer on one half           The writer wins. In stream mode, undrained blocks of the half
                                               that the writer enters are dropped, and a burst in progress
                                               there sends pad lines. All are counted as lost in the slice's
                                               next header and in ``LOST``. In circular mode the drain runs
                                               only while the ring is stopped.
read and write of one register                 Requests are carried out in the order of their command words,
                                               so a read after a write returns the written value. A read in
                                               the cycle that the slice updates a status register returns
                                               the value before the update.
configuration packet during a trace reset      ``cfg_in_ready`` is low and no word moves. A command word
                                               whose data word has not moved when the reset starts is
                                               dropped, and a read response not yet delivered is lost.
configuration packet during a fabric reset     Not affected.
two flush requests in one cycle                Served as one flush.
stop hit and flush request in one cycle        Served as the stop.
flush request while the writer is idle         Dropped.
``CTRL`` write that sets enable and flush      The trace starts and the flush is dropped.
together
flush request or disable and a stop flush      One pending in the stop flush's cycle is served by that flush.
                                               One pending while the stop flush's lines leave makes a flush of
                                               its own, which pads the residue after the chunk of its cycle.
flush request in stream mode while the other   The residue is padded, the writer stays in its half and a close
half still has a ready block                   is pending; the half closes once the other half has drained,
                                               or when the writer leaves it after line 255.
halt and a record hit held by the halted       The held record is ignored from the cycle after ``halt_req``
core                                           rises, so it is traced once and raises no new hit after a
                                               resume.
=============================================  ===============================================================

The cases below arise only in revision 2, where a stop hit in a circular
trace with ``CTRL.center`` set is captured and the ring stops 256 lines
later. The specification, section 5.10, gives their cycle rules.

=============================================  ===============================================================
Case                                           Outcome
=============================================  ===============================================================
stop hit and a ``CTRL`` write that sets or     The value of ``CTRL.center`` held when the ring takes the hit's
clears ``center``                              stop line governs. Seen from the top's pins, a write whose data
                                               word moved on ``cfg_in`` at least 16 cycles before the hit
                                               record was valid governs. Closer than that, the order is free.
stop hit and trace disable                     When the writer is still active in the cycle before the ring
                                               takes the hit's stop line, the line is captured and the disable
                                               ends writing short of the opposite point. Otherwise the ring
                                               stops as in revision 1 and nothing is captured. Seen from the
                                               top's pins, a disable whose data word moved at least 16 cycles
                                               before the hit record was valid comes first. Closer than that,
                                               the order is free.
second stop hit while a line is captured       Its flush pads the residue as for any stop hit, and writing
                                               goes on to the opposite point. ``CAPTURE`` keeps the first
                                               line, and the second stop line does not close the written
                                               range. A hit whose records reach the allocator while the
                                               first hit's flush lines still leave makes its own stop line
                                               after the captured one.
stop hit on the first chunk of a circular      The capture wins over the clear of ``CAPTURE`` by the start,
trace                                          and the new trace's mode governs: with a window of exactly
                                               one line, ``CAPTURE`` reads line 0 and the ring stops after
                                               line 256.
trace disable while a line is captured         Writing ends at the last line of the disable's flush, or at the
                                               opposite point when the flush reaches past it. ``CAPTURE``
                                               keeps its line and ``STOP`` gives the last line.
flush request or halt while a line is          Served as a circular flush, and writing goes on at the next
captured                                       line. The padded lines count among the 256. A halted core
                                               adds no records until its resume.
opposite point and a stop line on one line     The ring stops after that line.
trace reset while a line is captured           The trace ends. ``CTRL.center`` and ``CAPTURE`` read 0.
fabric reset while a line is captured          Writing and the capture go on.
stop hit in a stream trace with                The ring stops as in revision 1 and ``CAPTURE`` stays 0.
``CTRL.center`` set
=============================================  ===============================================================

4 Registers
===========

4.1 Slice registers
-------------------

Slice registers are word-addressed, as the next table shows. Reserved
bits read as 0 and ignore writes. They are reached through target
``s`` of a configuration packet. The fields marked revision 2 are
reserved in revision 1.

========  ================  ======  =================================================
Address   Name              Access  Fields
========  ================  ======  =================================================
0x00      ``CTRL``          RW      [0] enable, [1] mode (0 stream, 1 circular),
                                    [2] flush (write 1, reads 0), [4] center,
                                    the centered trigger (revision 2)
0x01      ``STATUS``        RO      [8:0] next line of the writer, [9] writer active,
                                    [10] stopped, [21:16] blocks ready
0x02      ``STOP``          RO      [8:0] last line written before the stop, [31] valid
0x03      ``DROPPED``       RO      every record dropped, counted in the cycle in
                                    which it is dropped, saturating
0x04      ``LOST``          RO      lines lost in the ring, saturating
0x05      ``CAPTURE``       RO      revision 2: [8:0] captured line, [31] valid
0x10+8k   ``CMPk_VAL_LO``   RW      comparator value [31:0]
0x11+8k   ``CMPk_VAL_HI``   RW      comparator value [63:32]
0x12+8k   ``CMPk_MSK_LO``   RW      comparator mask [31:0]; 1 compares the bit
0x13+8k   ``CMPk_MSK_HI``   RW      comparator mask [63:32]
0x14+8k   ``CMPk_CTRL``     RW      [2:0] field select, [7:4] lane enable,
                                    [8] stop action, [9] trigger action
========  ================  ======  =================================================

``STOP`` reads 0 until the ring stops, and ``CAPTURE`` reads 0 until a
line is captured. Both are cleared at a trace start. ``CTRL.center``
takes effect only in a circular trace (specification, section 5.10).

Comparator ``k`` exists for ``k < COMPARATORS``, and its addresses read
0 otherwise.

4.2 Top registers
-----------------

Top registers are at target 8, as listed below.

========  ================  ======  =================================================
Address   Name              Access  Fields
========  ================  ======  =================================================
0x00      ``ID``            RO      [31:16] ``0x5754``, [15:8] revision (1 or 2),
                                    [7:0] ``COMPARATORS``
0x01      ``TS_LO``         RO      timestamp [31:0]; the read also latches [47:32]
0x02      ``TS_HI``         RO      [15:0] timestamp [47:32] latched by the last
                                    ``TS_LO`` read
0x03      ``TS_SYNC``       RW      [4:0] shift; 0 turns ``ts_sync`` off
0x04      ``HALT``          RW      [7:0] halt state; writing 1 resumes that core
0x10+2c   ``XTRIG_LOc``     RW      sources of core ``c`` from slices 0 to 3
0x11+2c   ``XTRIG_HIc``     RW      sources of core ``c`` from slices 4 to 7
========  ================  ======  =================================================

Bit ``8s+k`` of a core's sources selects comparator ``k`` of slice
``s`` (bit ``8(s-4)+k`` of ``XTRIG_HIc`` for ``s`` from 4 to 7). Bits for
``k`` at or above ``COMPARATORS`` read 0.

5 Reset values
==============

After a trace reset every register above is 0 but ``ID``, in both
revisions. After either reset, the first beat on ``trace_data`` is a
header. Section 9 of the specification gives the behaviour of each reset
alone.
