.. ------------------------------------------------------------------
.. specification.rst
.. Wickham-RTU design specification
.. ------------------------------------------------------------------

==============================
Wickham-RTU design specification
==============================

1 Design
========

Wickham-RTU records the retirement stream of the eight cores of one
cluster. Each core's commit records are compressed into a trace ring of
eight SRAMs, compared against breakpoints, and sent to the fabric as
bursts of 32-byte lines. Any breakpoint can halt any set of cores. The
design is built in ASAP7 and closed at 1.125 GHz (888 ps) at the slow
corner (SS, 0.63 V, 100 C).

The design has two levels, listed in the following table.

========  ==============  ========================  ===========================  ==============
Level     Module          Instances                 Macros                       Signal layers
========  ==============  ========================  ===========================  ==============
slice     ``rtu_slice``   ``u_slice0`` to           8 ``fakeram_256x64``         M1 to M6
                          ``u_slice7``
top       ``wickham_rtu`` 1                         8 ``rtu_slice``              M1 to M7
========  ==============  ========================  ===========================  ==============

M8 and M9 carry power only. The slice is hardened once and placed eight
times. The top holds the trace funnel, the trace FIFO, the cross-trigger
matrix, the timestamp counter and the configuration decoder.

The number of comparators in a slice is the package parameter
``COMPARATORS`` of ``rtu_pkg``. The top instantiates the slice without a
parameter override.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Two asynchronous clocks are used, as the following table shows.

=============  ===========  ============  ==================================================
Clock          func period  shift period  Drives
=============  ===========  ============  ==================================================
``clk_trace``  888 ps       10 ns         every slice and all top logic but the FIFO read side
``clk_fabric`` 1000 ps      10 ns         the trace FIFO read side and the trace output
=============  ===========  ============  ==================================================

The clock port names are also the SDC clock names in both modes.
Uncertainty is 27 ps for setup and 8 ps for hold. On-chip variation is
5% early and late on cells and nets, and 10% on the SRAMs, whose view is
typical only.

2.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz. Every register is a scan register. Each chain
holds registers of one clock only, so no lockup latch is needed. A slice
has four chains of equal length, and the top has two (``scan_in[32]`` on
``clk_trace``, ``scan_in[33]`` on ``clk_fabric``). Slice ``s`` uses
``scan_in[4s+3:4s]`` and ``scan_out[4s+3:4s]``. Clock gates
(``rtu_clock_gate``) are forced open by ``scan_en``. No chain ends on the
first stage of a synchronizer.

2.3 Resets
----------

``rst_trace_n`` and ``rst_fabric_n`` are active low and asynchronous at
the pins. Each is synchronized by two flip-flops in its own domain
(``rtu_reset_sync``). Every register is reset synchronously, because the
scan flip-flops of the library have no asynchronous reset. The
synchronized trace reset drives the slices' ``rst_n``, and each slice
registers it once more at its input.

A reset of one domain alone is handled as section 9.4 states.

3 Commit record
===============

Each lane carries one 258-bit commit record. Lane ``l`` of a core is at
bits ``258l+257:258l`` of ``rec<c>_data``. Records are in program order
from lane 0 to lane 3 within a cycle, and from cycle to cycle. Any
pattern of lane valids is legal. The fields are listed below.

=================  ===========  =================================================
Field              Bits         Meaning
=================  ===========  =================================================
``pc``             47:0         address of the retired instruction
``rw_valid``       48           a register was written
``rw_index``       54:49        register index
``rw_value``       118:55       value written
``flags``          126:119      condition flags after the instruction
``st_addr``        174:127      store address
``st_data``        238:175      store data
``st_be``          246:239      store byte enables; the record holds a store when nonzero
``exc_valid``      247          an exception was taken
``interrupt``      248          an interrupt was taken
``vector``         257:249      exception or interrupt vector
=================  ===========  =================================================

4 Trace stream
==============

4.1 Packets
-----------

The trace of one slice is a stream of bytes, cut into 32-byte lines. Byte
0 of a line is bits 7:0 of the line. Every packet starts with a header
byte whose bits 1:0 give its kind. Multi-byte fields are stored least
significant byte first. The packets are listed below.

=============  ==============================  =========  ====================================================
Packet         Header                          Bytes      Payload after the header
=============  ==============================  =========  ====================================================
pad            ``0x00``                        1          none
overflow       ``0x04``                        2          records dropped in the cycle (1 to 4)
timestamp      ``0x08``                        7          ``ts_value`` (48 bits)
sync           ``0x0C``                        13         PC base (48 bits), store address base (48 bits)
instruction    ``{pc_len[2:0], ev, st, rw,     2 to 10    PC delta (``pc_len`` bytes), ``flags``, and when
               2'b01}``                                   ``ev`` is set ``vector[7:0]`` and
                                                          ``{5'b0, interrupt, exc_valid, vector[8]}``
register       ``{rw_index[5:0], 2'b10}``      9          ``rw_value``
store          ``{addr_len[2:0], 3'b000,       10 to 16   ``st_be``, store address delta (``addr_len``
               2'b11}``                                   bytes), ``st_data``
=============  ==============================  =========  ====================================================

A record is one instruction packet, then a register packet when
``rw_valid`` is set, then a store packet when ``st_be`` is nonzero. In
the instruction packet, ``ev`` is ``exc_valid | interrupt``, ``st`` is
set when a store packet follows, and ``rw`` when a register packet
follows. A record therefore takes 2 to 35 bytes. Other header values are
reserved and never written.

4.2 Delta coding
----------------

The PC base is the PC of the last record written to the trace. The store
address base is the store address of the last written record that held a
store. The delta of a field is the XOR of the field with its base, and
its length is the number of bytes up to and including the highest
nonzero byte (0 when the field equals its base). The delta bytes are the
low bytes of the XOR.

A base is invalid after a trace start (section 5.6). A field coded
against an invalid base is written in full (length 6). A base is kept
across an overflow, because the decoder holds the same record. Records
that are dropped never change a base.

Within a cycle, a lane's bases are the records of the lower lanes written
in the same cycle. The first written lane of a cycle is coded against
the bases left by earlier cycles.

4.3 Lines, blocks and the ring
------------------------------

The ring holds 512 lines of 32 bytes in two halves. Line ``i`` is in half
``i[8]`` (A for 0, B for 1) at SRAM address ``i[7:0]``. SRAM ``k`` of a
half holds bytes ``8k+7:8k`` of the line. The ring is divided into 32
blocks of 16 lines, block ``b`` holding lines ``16b`` to ``16b+15``.

When the writer first places a packet in a block, a sync packet comes
first. Its byte offset within the block (0 to 511) is kept in a side
table of 32 entries, one for each block. An entry is marked invalid when
the writer enters its block and valid when the block's sync packet is
placed. A decoder can start at any block whose entry is valid.

5 Slice
=======

5.1 Pipeline
------------

The slice pipeline runs one stage a cycle and never stalls. The stages
are listed below.

=====  ====================================================================
Stage  Work
=====  ====================================================================
S0     input registers for the four lanes
S1     comparators on every lane; deltas of each lane against the lower
       lanes, and of the first valid lane against each possible base
S2     breakpoint hit register; lane lengths; allocation (fit, overflow,
       sync and timestamp, residue and line pointer); lane layout
S3     chunk of at most 48 bytes: sync, timestamp, lanes, overflow
S4     merge: the chunk is placed at the residue length in an 80-byte
       window; a full line is taken from the window when one is due
S5     line register to the SRAM write pins of the active half
=====  ====================================================================

The allocator in S2 holds the design's one-cycle loop. It keeps the
residue length ``r`` and the line pointer that S4 will have when the
current chunk reaches it. Both follow from chunk lengths alone, so S4
gets the placement of each chunk from S3 and has no decision of its own.

5.2 Allocation
--------------

Each cycle in which the writer is active, the allocator decides the
chunk by the following rules, in this order.

1. The room of the cycle is 48 bytes while ``r`` is at most 32, and
   ``80 - r`` above that. In a flush cycle (5.5) the room is ``64 - r``.
2. A sync packet (13 bytes) leads the chunk when there is a valid lane or
   a pending timestamp and the block of the write position (the line
   being filled) has no sync yet.
3. If all valid lanes fit in the room left, all are taken. Otherwise the
   valid lanes are taken in order while they fit with 2 bytes left for an
   overflow packet, which follows them and counts the valid lanes not
   taken. The core is never stalled.
4. A pending timestamp is placed after the sync packet when it fits in
   what remains. It never causes an overflow. A timestamp becomes pending
   at a trace start, after an overflow and at each ``ts_sync``. It holds
   the ``ts_value`` that the slice registered with the cycle's records.
5. The chunk length ``n`` is the sum of its packets. A line is emitted
   when ``r + n >= 32``, and ``r`` becomes ``r + n - 32``. Otherwise
   ``r`` becomes ``r + n``.

Because the room never lets the window exceed 80 bytes, at most one line
is emitted a cycle and ``r`` never exceeds 48. A record of up to 35 bytes
fits after any cycle with no chunk, and four records a cycle are written
while their chunks average less than 32 bytes.

5.3 Merge and ring write
------------------------

S4 forms the window ``residue | chunk << 8r``. When a line is due, bytes
31:0 of the window go to the line register and the rest becomes the
residue. Unused bytes are zero, so padding needs no separate step. S5
writes the line register to the four SRAMs of the half that the line
pointer selects, at the line's address. One line is written a cycle at
most.

5.4 Trace modes
---------------

The mode is taken from ``CTRL.mode`` at each trace start.

In stream mode, a half becomes ready for the funnel when the writer
leaves it, after its line 255 or by a flush. Its written blocks then form
the ready range. When the writer writes the first line of the other half
while blocks of that half are still in the ready range, those blocks are
dropped and their lines counted as lost. A burst in progress in that half
sends its remaining lines as pad lines (all zero), so its header stays
true, and those lines are counted as lost too. Writing never waits.

In circular mode, the writer goes round all 512 lines and nothing is
drained. A stop (5.5) ends writing. The ready range is then every block
from the oldest complete one to the block of the last line: from block 0
when the ring has not wrapped since the trace start, and otherwise from
the block after the last line's block. The line pointer of the last line
is readable in ``STOP``.

5.5 Flush and stop
------------------

A flush is requested by a rising ``halt_in``, by a write of ``CTRL.flush``
and by trace disable. It is served in the next cycle in which the writer
is active, as a flush cycle. The chunk of that cycle is padded with zero
bytes to the next line boundary, so one or two lines follow from it. When
the residue and the chunk are both empty, one line of pad is written. In
stream mode the writer then moves to line 0 of the other half, and the
half it left becomes ready. In circular mode the writer goes on to the
next line.

A comparator with the stop action that hits on a valid lane while the
writer is active makes that cycle a flush cycle. Writing ends after the
last line of that flush, in either mode, and the ring is stopped. In
stream mode the half is closed and becomes ready as for a flush.

Trace disable makes the next cycle a flush cycle, after which the writer
is idle. In circular mode it also stops the ring.

5.6 Trace start
---------------

A write of ``CTRL.enable`` from 0 to 1 starts the trace. Both bases
become invalid and a timestamp becomes pending. The writer continues at
its next line, which is line 0 of a half after a stream-mode close. In
stream mode nothing is dropped. In circular mode, blocks not yet drained
are dropped and counted as lost. After a reset the writer's next line is
line 0.

5.7 Drain
---------

The funnel drains one block per burst. ``drain_lines`` shows the number
of lines in the next block of the ready range (16, or fewer for a block
closed by a flush or stop), and 0 when nothing is ready. A nonzero value
stays until the first grant of its burst. The funnel then raises
``drain_grant`` exactly ``drain_lines + 1`` times, in any cycles. Each
grant returns exactly one beat on ``drain_data`` with ``drain_valid`` 3
cycles later. The first beat of a burst is the header, and then come the
block's lines in order. ``drain_last`` marks the last beat. The next
nonzero ``drain_lines`` appears no earlier than 2 cycles after the first
grant of a burst.

The header beat is laid out as the following table shows.

=========  ===========================================================
Bits       Field
=========  ===========================================================
2:0        slice number (written by the funnel; 0 from the slice)
8:4        line count of the burst (1 to 16)
13:9       block index (0 to 31)
14         circular mode
15         sync entry valid
24:16      sync offset in the block
47:32      lines lost since the previous header, saturating
95:48      ``ts_value`` when the first grant arrived
255:248    ``0xA5``
others     0
=========  ===========================================================

The drain reads only the half that the writer is not writing, so a read
and a write never meet at one SRAM.

5.8 Breakpoints
---------------

Each comparator ``k`` has a 64-bit value, a 64-bit mask, a field select,
a lane enable and two actions. A lane hits when it is valid, enabled, the
selected field is present, and ``((field ^ value) & mask) == 0``. The
field select and the presence condition are listed below.

======  ===================  ===================================
Select  Field                Present when
======  ===================  ===================================
0       ``pc``               always
1       ``st_addr``          ``st_be`` nonzero
2       ``st_data``          ``st_be`` nonzero
3       ``rw_value``         ``rw_valid``
4       ``vector``           ``exc_valid`` or ``interrupt``
======  ===================  ===================================

Fields narrower than 64 bits are zero-extended. A hit on any lane with
the trigger action sets ``bp_hit[k]`` for one cycle, two cycles after
the record's S0 cycle. A hit with the stop action stops the ring (5.5).
Comparators work whether tracing is enabled or not.

5.9 Halt
--------

``halt_in`` from the cross-trigger matrix is registered at the slice's
north edge and drives ``halt_req``. A rising ``halt_in`` requests a
flush.

6 Latency budget
================

A record valid at the pins in cycle 0 is registered at S0 (edge 1),
compared in S1 (edge 2), registered in ``bp_hit`` (edge 3), combined in
the top's matrix register (edge 4) and registered in the slice's halt
register (edge 5). ``halt_req`` is therefore high in cycle 5, against the
specification's limit of 6 cycles.

7 Top
=====

7.1 Cross-trigger matrix
------------------------

For each core ``c``, a 64-bit mask selects breakpoint sources, bit
``8s+k`` being comparator ``k`` of slice ``s``. A selected hit sets that
core's halt state, which stays set until a resume write. When a resume
write and a new selected hit meet in one cycle, the hit wins and the
halt stays set.

7.2 Timestamp
-------------

A 48-bit counter on ``clk_trace`` counts from 0 after reset. It reaches
all slices through equal pipeline depths, so every slice sees the same
value in the same cycle. ``ts_sync`` pulses in the cycle in which the
slices see a value whose low ``TS_SYNC.shift`` bits are zero, when that
field is nonzero.

7.3 Trace funnel
----------------

One 256-bit pipelined bus runs west along the spine, with one stop in
each slice column serving the north slice ``c`` and the south slice
``c+4``. The grant path runs east with the same stops. A controller at
the west end chooses slices with a nonzero ``drain_lines`` in
round-robin order, one burst at a time. It raises each grant against a
credit for one free FIFO entry, counting the beats in flight, so the bus
needs no back-pressure. Beats are written to the FIFO in burst order,
and bursts never interleave. The controller writes the slice number into
the header beat, and adds to its lost count the lines that it discarded
for that slice (9.4).

The trace FIFO has 16 entries, enough for a credit loop of about 14
cycles, with Gray pointers crossing through ``rtu_sync``. Its read side
drives ``trace_valid`` and ``trace_data`` from registers on
``clk_fabric``, and a beat moves when both ``trace_valid`` and
``trace_ready`` are high.

7.4 Configuration
-----------------

A request on ``cfg_in`` is a command word, followed by a data word for a
write. A word moves when ``cfg_in_valid`` and ``cfg_in_ready`` are both
high. The command word is laid out below.

=========  ===================================================
Bits       Field
=========  ===================================================
31         1 for a write, 0 for a read
27:24      target: 0 to 7 a slice, 8 the top, others none
7:0        register address (word index)
others     0
=========  ===================================================

A read returns one word on ``cfg_out``, in request order. Writes return
nothing. A read of an unmapped address or of no target returns 0, and a
write there is ignored. The decoder drives a register bus to the slices,
one ``reg_valid`` for each slice, with the slice's response after
exactly 2 cycles. The decoder accepts a read only while the response
buffer has room for it.

8 Registers
===========

8.1 Slice registers
-------------------

Slice registers are word-addressed, as the next table shows. Reserved
bits read as 0 and ignore writes.

========  ==============  ======  =================================================
Address   Name            Access  Fields
========  ==============  ======  =================================================
0x00      ``CTRL``        RW      [0] enable, [1] mode (0 stream, 1 circular),
                                  [2] flush (write 1, reads 0), [4] reserved for the
                                  centered-trigger mode
0x01      ``STATUS``      RO      [8:0] next line of the writer, [9] writer active,
                                  [10] stopped, [15:11] 0, [20:16] blocks ready
0x02      ``STOP``        RO      [8:0] last line written before the stop, [31] valid
0x03      ``DROPPED``     RO      records dropped by overflow, saturating
0x04      ``LOST``        RO      lines lost in the ring, saturating
0x05      ``CAPTURE``     RO      reserved for the centered-trigger mode, reads 0
0x10+8k   ``CMPk_VAL_LO`` RW      comparator value [31:0]
0x11+8k   ``CMPk_VAL_HI`` RW      comparator value [63:32]
0x12+8k   ``CMPk_MSK_LO`` RW      comparator mask [31:0]; 1 compares the bit
0x13+8k   ``CMPk_MSK_HI`` RW      comparator mask [63:32]
0x14+8k   ``CMPk_CTRL``   RW      [2:0] field select, [7:4] lane enable,
                                  [8] stop action, [9] trigger action
========  ==============  ======  =================================================

Comparator ``k`` exists for ``k < COMPARATORS``. A register write takes
effect 2 cycles after ``reg_valid``. A read in the same cycle as a write
of the same register returns the old value.

8.2 Top registers
-----------------

Top registers are at target 8.

========  ==============  ======  =================================================
Address   Name            Access  Fields
========  ==============  ======  =================================================
0x00      ``ID``          RO      [31:16] ``0x5754``, [15:8] revision 1,
                                  [7:0] ``COMPARATORS``
0x01      ``TS_LO``       RO      timestamp [31:0]; the read also latches [47:32]
0x02      ``TS_HI``       RO      [15:0] timestamp [47:32] latched by the last
                                  ``TS_LO`` read
0x03      ``TS_SYNC``     RW      [4:0] shift; 0 turns ``ts_sync`` off
0x04      ``HALT``        RW      [7:0] halt state; writing 1 resumes that core
0x10+2c   ``XTRIG_LOc``   RW      sources of core ``c`` from slices 0 to 3
0x11+2c   ``XTRIG_HIc``   RW      sources of core ``c`` from slices 4 to 7
========  ==============  ======  =================================================

9 Resets
========

9.1 Trace domain
----------------

While the trace domain is in reset, ``cfg_in_ready``, ``cfg_out_valid``
and ``halt_req`` are low, records are not recorded, and no grant is
raised. After it, every register is at its reset value: tracing is
disabled, every comparator is off, every mask is 0, the ring is empty
with its next line 0, and the timestamp is 0.

9.2 Fabric domain
-----------------

While the fabric domain is in reset, ``trace_valid`` is low.

9.3 Both
--------

The first beat on ``trace_data`` after either reset is a header.

9.4 One domain alone
--------------------

A reset of either domain alone holds both sides of the trace FIFO. Each
side holds while its own reset is active, and while it sees, through a
synchronizer, the other side's hold request. The side that was reset
keeps its request until it sees the other side's acknowledgement, and
then waits three more cycles of its own clock before it moves again, so
that the synchronized pointers have settled. While the write side holds,
the controller raises no new burst. Beats of a burst already started are
still granted, so that the slice finishes its burst, but they are
discarded, and their lines are counted as lost for that slice. Both
pointers and the credit count are 0 when the sides resume, and the next
beat written is a header.

10 Slice internal interface
===========================

The front of the slice (S0 to S3, module ``rtu_front``) drives the back
(S4, S5, drain and registers) with the signals below, from registers at
the end of S3.

=====================  ======  ====================================================
Signal                 Width   Meaning
=====================  ======  ====================================================
``chunk_data``         384     chunk bytes, byte 0 first, unused bytes 0
``chunk_len``          6       chunk length ``n`` in bytes
``chunk_offset``       6       residue length ``r`` before this chunk
``line_emit``          1       a line is taken from the window this cycle
``line_index``         9       ring line of that line
``line_last``          1       stream mode: the writer leaves the half after it
``line_stop``          1       the ring stops after it
``ring_start``         1       a trace start took effect; the back takes
                               ``ring_mode``
``ring_mode``          1       mode of the current trace
``sync_write``         1       side-table entry ``sync_block`` becomes valid
``sync_block``         5       with offset ``sync_offset``
``sync_offset``        9
``enter_write``        1       side-table entry ``enter_block`` becomes invalid
``enter_block``        5
``dropped``            3       records dropped in this cycle
=====================  ======  ====================================================
