.. ------------------------------------------------------------------
.. specification.rst
.. Wickham-RTU design specification
.. ------------------------------------------------------------------

================================
Wickham-RTU design specification
================================

1 Design
========

Wickham-RTU records the retirement stream of the eight cores of one
cluster. Each core's commit records are compressed into a trace ring of
eight SRAMs, compared against breakpoints, and sent to the fabric as
bursts of 32-byte lines. Any breakpoint can halt any set of cores. The
design is built in ASAP7 and closed at 1.125 GHz (888 ps) at the slow
corner (SS, 0.63 V, 100 C).

The design has two levels, listed in the following table.

========  ===============  ========================  ===========================  ==============
Level     Module           Instances                 Macros                       Signal layers
========  ===============  ========================  ===========================  ==============
slice     ``rtu_slice``    ``u_slice0`` to           8 ``fakeram_256x64``         M1 to M6
                           ``u_slice7``
top       ``wickham_rtu``  1                         8 ``rtu_slice``              M1 to M7
========  ===============  ========================  ===========================  ==============

M8 and M9 carry power only. The slice is hardened once and placed eight
times. The top holds the trace funnel, the trace FIFO, the cross-trigger
matrix, the timestamp counter and the configuration decoder.

The number of comparators in a slice is the package parameter
``COMPARATORS`` of ``rtu_pkg``. The top instantiates the slice without a
parameter override.

The design is delivered in two revisions. Revision 1, the base, stops
the trace ring at a breakpoint. Revision 2 adds the centered-trigger
mode of section 5.10 to the slice and reads 2 in the revision field of
the top's ``ID`` register. It is built as an ECO on the routed
databases of revision 1, with macros, pins and clock tree unchanged.
Where this specification does not name a revision, the text applies to
both.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Two asynchronous clocks are used, as the following table shows.

==============  ===========  ============  ====================================================
Clock           func period  shift period  Drives
==============  ===========  ============  ====================================================
``clk_trace``   888 ps       10 ns         every slice and all top logic but the FIFO read side
``clk_fabric``  1000 ps      10 ns         the trace FIFO read side and the trace output
==============  ===========  ============  ====================================================

The clock port names are also the SDC clock names in both modes.
Uncertainty is 27 ps for setup and 8 ps for hold. On-chip variation is
5% early and late on cells and nets, and 10% on the SRAMs, whose view is
typical only.

2.2 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and
both clocks run at 100 MHz. Every register is a scan register. Each chain
holds registers of one clock only, so no lockup latch is needed. A slice
has four chains, and the top has two (``scan_in[32]`` on ``clk_trace``,
``scan_in[33]`` on ``clk_fabric``). Slice ``s`` uses ``scan_in[4s+3:4s]``
and ``scan_out[4s+3:4s]``. Clock gates (``rtu_clock_gate``) are forced
open by ``scan_en``, the ring SRAMs' gates included (13.1). No chain ends
on the first stage of a synchronizer.

In revision 2 the 15 registers of the centered-trigger mode (5.10) join
the slice's existing clock leaves and, each, the chain of the nearest
base register, so the chains are no longer equal. The slice chain
lengths are given in the following table (revision 2 from run
eco_revision2).
The top's chains are the same in both revisions.

==========  ==========  ==========================
Revision    Registers   Chains 0 to 3
==========  ==========  ==========================
1           6,680       1,670 each
2           6,695       1,671, 1,684, 1,670, 1,670
==========  ==========  ==========================

2.3 Resets
----------

``rst_trace_n`` and ``rst_fabric_n`` are active low and asynchronous at
the pins. Each is synchronized by two flip-flops in its own domain
(``rtu_reset_sync``). Every control register is reset synchronously,
because the scan flip-flops of the library have no asynchronous reset.
Wide data registers (pipeline data, FIFO entries, bus words) are not
reset, and are always qualified by a valid bit that is. The synchronized
trace reset reaches each slice column through one register, and each
slice registers it once more at its input, so a slice leaves reset two
cycles after the top's clk_trace logic. A register request or grant in
the slice's first cycle after reset is not sent by the top.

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

A core's clock is gated by its ``halt_req``: ``halt_req`` high in cycle
``n`` suppresses the core's clock edge at the end of cycle ``n``, so the
core's outputs keep the records of cycle ``n``, lane valids included,
for as long as it stays halted. The slice therefore takes the lanes of a
cycle only when ``halt_req`` was low in the cycle before. Lanes shown in
a cycle that follows a cycle with ``halt_req`` high repeat records
already taken, and are ignored by the trace and by the comparators
alike (5.9).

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
overflow       ``0x04``                        2          records dropped since the last chunk (1 to 12)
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

Both bases are 0 after a trace start (section 5.6), and the first chunk
of a trace carries a sync packet with them. Every later sync packet
carries the bases that the records after it are coded against, so a
decoder that joins at a block's sync packet needs nothing from before it. A base is kept across an
overflow, because the decoder holds the same record. Records that are
dropped never change a base.

Within a cycle, a lane's PC base is the nearest lower valid lane, and
its store address base the nearest lower valid lane that holds a store.
Because lanes are taken in order, a taken lane's lower lanes are taken
too. Only the first valid lane (PC) and the first valid store lane
(store address) are coded against the bases left by earlier cycles.

4.3 Lines, blocks and the ring
------------------------------

The ring holds 512 lines of 32 bytes in two halves. Line ``i`` is in half
``i[8]`` (A for 0, B for 1) at SRAM address ``i[7:0]``. SRAM ``k`` of a
half holds bytes ``8k+7:8k`` of the line. The ring is divided into 32
blocks of 16 lines, block ``b`` holding lines ``16b`` to ``16b+15``.

Each block gets at most one sync packet, at the start of the first chunk
placed in the block that has room for it besides its records (5.2). The
sync packet's byte offset within the block (0 to 511) is kept in a side
table of 32 entries, one for each block. An entry is marked invalid when
the writer enters its block and valid when the block's sync packet is
placed. The writer enters a block when the first byte is placed in its
first line. When both happen to one block in one cycle, the entry
becomes valid. A decoder can start at the sync packet of any block whose
entry is valid; the packets ahead of it in that block are decoded only
from an earlier block. A block whose records left no room for a sync
packet has an invalid entry, and a decoder starts at a later block.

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
S4     merge: the chunk is placed at the residue length in a 96-byte
       window; a full line is taken from the window when one is due
S5     line register to the SRAM write pins of the active half
=====  ====================================================================

The allocator in S2 holds the design's one-cycle loop. It keeps the
residue length ``r`` and the line pointer that S4 will have when the
current chunk reaches it. Both follow from chunk lengths alone, so S4
gets the placement of each chunk from S3 and has no decision of its own.

The loop is kept short as follows. The base of the first valid lane
depends on the previous cycle's decision, which is a register at the
start of the cycle, so the prefix sums of the lane lengths are formed in
S1 and S2 for every possible base and only selected in the loop. Whether
the write position's block and the next block have their sync packets is
kept in registers. The next residue is formed for every number of taken
lanes in parallel with the fit compares and selected by them.

5.2 Allocation
--------------

Each cycle in which the writer is active, the allocator decides the
chunk by the following rules, in this order.

1. The room of the cycle is 48 bytes while ``r`` is at most 48, and
   ``96 - r`` above that. ``r`` never exceeds 64, so the room is at
   least 32 bytes.
2. The first chunk of a trace, the first cycle after a trace start with
   a valid lane or a pending timestamp, is led by a sync packet (13
   bytes), which takes its room before the lanes.
3. If all valid lanes fit in the room left, all are taken. Otherwise the
   valid lanes are taken in order while they fit with 2 bytes left for an
   overflow packet, which follows them and counts the valid lanes not
   taken. The core is never stalled.
4. Otherwise a sync packet is pending while the block of the write
   position has had none since the writer entered it. The write
   position is the line that takes the chunk's first byte: the line
   leaving the window while ``r`` is below 32, the line after it while
   ``r`` is 32 to 63, and the one after that at 64. A pending sync
   packet leads the chunk when there is a valid lane or a pending
   timestamp, every valid lane is taken, no overflow packet is due,
   and the lanes and the sync packet fit in the room together. It
   never causes an overflow, and it waits, in the block or in the
   blocks that follow, for a cycle with room.
5. A pending timestamp is placed after the sync packet when it fits in
   what remains after every packet of rules 2 to 4. It never causes an
   overflow. A timestamp becomes pending at a trace start, after an
   overflow and at each ``ts_sync``. It holds the ``ts_value`` registered
   with the records of the cycle in which it is placed.
6. The chunk length ``n`` is the sum of its packets. A line is emitted
   when ``r + n >= 32``, and ``r`` becomes ``r + n - 32``. Otherwise
   ``r`` becomes ``r + n``.
7. In a flush cycle (5.5), ``r`` is then rounded up to a multiple of 32
   (0, 32 or 64). The padded lines leave one a cycle in the following
   cycles, in which the rules above apply as usual.

Because the room never lets the window exceed 96 bytes (three lines), at
most one line is emitted a cycle. A record of up to 35 bytes fits after
any cycle with no chunk.

Four records a cycle are taken without loss while their packets need at
most 32 bytes in each cycle. The room is at least 32 bytes in every
cycle, flush cycles and the cycles after them included, and the sync
packet of a trace start leaves 35. No other packet takes room ahead of
the records, so no record is dropped, whatever the sync and timestamp
packets that wait. These take only the room that the records
leave, so while the records need 32 bytes in every cycle, blocks go
without a sync packet and timestamps wait, for as long as the records
fill the room.

5.3 Merge and ring write
------------------------

S4 forms the window ``residue | chunk << 8r``. When a line is due, bytes
31:0 of the window go to the line register and the rest becomes the
residue. Unused bytes are zero, so padding needs no separate step. S5
writes the line register to the four SRAMs of the half that the line
pointer selects, at the line's address. One line is written a cycle at
most. Each SRAM is clocked only in the cycles in which it is written or
read (13.1).

5.4 Trace modes
---------------

The mode is taken from ``CTRL.mode`` at each trace start.

In stream mode, a half becomes ready for the funnel when the writer
leaves it, after its line 255 or by a flush. Its written blocks then form
the ready range. When the allocator enters the first block of the other
half (``enter_write`` of that block) while blocks of that half are still
ready, those blocks are dropped and their lines counted as lost. This
happens before any side-table entry or line of that half is written. A
block already shown on ``drain_lines`` goes out as a burst of pad lines
(all zero) of the count shown, and a burst in progress in that half
sends its remaining lines as pad lines, so every header stays true. All
these lines are counted as lost, and the next header of the slice marks
the first pad line of a burst that was cut (5.7). A burst of pad lines
only counts as cut, with first pad line 0. Writing never waits.

In circular mode, the writer goes round all 512 lines and nothing is
drained. A stop (5.5) ends writing, and in revision 2 a centered
trigger (5.10) ends it 256 lines after the captured line. The ready
range is then every block from the oldest complete one to the block of
the last line: from block 0 when the ring has not wrapped since the
trace start, and otherwise from the block after the last line's block. The line pointer of the last line
is readable in ``STOP``.

5.5 Flush and stop
------------------

A flush is requested by a rising ``halt_in``, by a write of ``CTRL.flush``
and by trace disable. It is served in the next cycle in which the writer
is active, as a flush cycle, and a request while the writer is idle is
dropped. The chunk of that cycle is placed with the usual room, and the
residue is then padded with zero bytes to the next line boundary, so up
to three lines follow from it, one a cycle. When the residue and the
chunk are both empty, no line is written.

In stream mode a flush closes the half in which its cycle began, which
becomes ready. The half in which a flush's cycle began is the half of the
line that leaves the window next (``STATUS[8:0]``). After the flush's
last line the writer goes on at the next line when that line is in the
other half, and at line 0 of the other half otherwise. When the padded
lines of a flush by ``halt_in``, ``CTRL.flush`` or a stop spill into the
other half, the writer goes on after them there, so that half is entered
once. When the padded lines of a disable's flush spill into the other
half, that half is closed too, and the writer's next line is line 0 of
the half in which the flush began. A flush that writes no line closes the half in the same way
when the half holds written lines, and does nothing when the writer is
at line 0 of a half. In circular mode the writer goes on at the next
line.

In stream mode a flush requested by ``halt_in`` or by ``CTRL.flush``
closes the half only when the other half has no ready block, since
entering a half that is still ready drops its lines (5.4). While the
other half has a ready block, the flush pads the residue as usual but
the writer goes on at the next line of the same half, and a close is
pending. The pending close is served as a flush of its own in the first
active cycle in which the other half has no ready block, and that flush
closes the half as above. The allocator counts the other half as ready
from the cycle in which the writer leaves it until the back reports
that half drained (``half_ready``, section 10), so no report older than
the leave is believed. A pending close ends when the writer leaves the
half after line 255, which is the usual change of half, and at a trace
start. A flush by a stop or by trace disable closes the half at once,
since writing ends after it, and ends a pending close. The lines of a
closed half go out in order after those of the other half, so the trace
up to a halt reaches the funnel no later than with an immediate close.

A comparator with the stop action that hits on a valid lane while the
writer is active makes that cycle a flush cycle, and the last line of
that flush carries ``line_stop``. The ring's write-enable logic, which
sits with the SRAM pairs, ends writing after that line and stops the
ring, and ``STOP`` records the line. Later lines and side-table writes
from the allocator are then ignored until the next trace start. The allocator itself does not stop, and it places chunks as usual while
the stop flush's lines leave. So that no side-table write of a later
block reaches the ring before ``line_stop``, no sync packet is placed
until the stop flush's last line has left (it waits as in 5.2, rule 4),
and the enter of a block reached in those cycles is sent in the first
cycle after that line has left. In stream
mode the half is closed as for a flush. In revision 2, when the trace
is circular and ``CTRL.center`` is set, the write-enable logic captures
the line that carries ``line_stop`` instead of stopping at it, and the
ring stops 256 lines later (5.10).

Trace disable makes the next active cycle a flush cycle, after which the
writer is idle. In circular mode that flush also carries ``line_stop``,
on its last line or, when it writes no line, on its own with the last
line written.

5.6 Trace start
---------------

A write of ``CTRL.enable`` from 0 to 1 starts the trace. Both bases
become 0, a timestamp becomes pending, and the first chunk carries a sync
packet. A stream trace that follows a stream trace goes on at the
writer's next line, which is line 0 of a half because its last flush
closed the half. It drops nothing unless that half is still ready, whose
blocks are then dropped as section 5.4 states when the first block is
entered. Any other start (circular mode, or after a circular trace)
restarts the ring at line 0, and every block not yet drained is dropped
and counted as lost. A burst in progress is then cut, and its remaining
lines go out as pad lines as in section 5.4, so the ring never reads a
half in the cycle in which it writes it. After a reset the writer's
next line is line 0.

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
grant of a burst, so the funnel must not take a new value from the same
slice until a value sampled at least 2 cycles after that grant has
reached it.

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
25         the previous burst of this slice was cut by the writer
30:26      index of the first pad line of that burst (0 to 15)
47:32      lines lost since the previous header, saturating
95:48      ``ts_value`` when the first grant arrived
255:248    ``0xA5``
others     0
=========  ===========================================================

In the header of a burst that the writer cut before its first grant,
bits 14 to 24 may describe the block's new pass, and the sync offset
then points into pad lines.

The drain reads only the half that the writer is not writing, so a read
and a write never meet at one SRAM. In circular mode the drain runs only
while the ring is stopped.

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

Selects 5 to 7 name no field, so the comparator never hits. Fields
narrower than 64 bits are zero-extended. A hit on any lane with
the trigger action sets ``bp_hit[k]`` for one cycle, two cycles after
the record's S0 cycle. A hit with the stop action stops the ring (5.5),
or in revision 2 starts a centered trigger (5.10).
Comparators work whether tracing is enabled or not.

5.9 Halt
--------

``halt_in`` from the cross-trigger matrix is registered at the slice's
north edge and drives ``halt_req``. A rising ``halt_in`` requests a
flush. The flush of a rising ``halt_in`` is served with the records of
cycle 4 of section 6. Those of cycle 5 follow it and reach the ring with
the next flush.

Because ``halt_req`` gates the core's clock (section 3), a register holds
``halt_req`` for one more cycle, and the input registers of S0 take the
lane valids of a cycle only while that register is low. The held records
of a halted core are thus taken once: they are neither traced again nor
compared again, so a held record that matches a comparator does not set
``bp_hit`` again after a resume write. The first lanes taken after a
resume are those of the cycle after the first cycle with ``halt_req``
low.

5.10 Centered trigger (revision 2)
----------------------------------

In revision 2 a stop hit can be placed in the middle of the ring. The
mode applies to a circular trace while ``CTRL.center`` is set. A stop
hit then makes the same flush as in 5.5, with its padding, its delay of
side-table writes and ``line_stop`` on the flush's last line. The ring's
write-enable logic writes that line, loads its index P into ``CAPTURE``
and goes on writing. The opposite point is line T = (P + 256) mod 512,
which is P with bit 8 inverted, at the same SRAM address in the other
half. The ring takes T as its last line and then stops as after a stop
in revision 1: ``STOP`` reads T, ``STATUS.stopped`` is set, later lines
and side-table writes are ignored until the next trace start, and the
written range becomes ready (5.4). A capture does not close the written
range, so no block is ready and nothing is drained before the ring
stops. When P is 256 or above, the way to T passes from line 511 to
line 0, which is the usual wrap of a circular trace. The lines of any
flush on the way count among the 256.

P is the last line of the hit cycle's flush, rather than the line being
filled in the hit cycle or the line after the flush. It already carries
``line_stop``, so the capture needs no new signal from the front, and
it marks the trigger in the data. The records of the hit cycle are the
last records that end in line P, and only an overflow packet (when
lanes were dropped) and pad bytes follow them there. A decoder finds
the trigger record among them with the stop comparator's settings, or
in the count of that overflow packet when the trigger's lane did not
fit (5.2). The allocator goes on placing chunks while the flush's lines
leave, so the records after the hit cycle follow line P without loss
while they need at most 32 bytes a cycle.

After a centered stop, the ready range holds the lines in the
following table, with indices modulo 512. It starts at the first line of
the block after T's block, whose side-table entry is kept from the
earlier pass.

=============================  ==============  ===============================================
Lines                          Count           Content
=============================  ==============  ===============================================
P - 240 - P[3:0] to P - 1      240 + P[3:0]    records before the trigger
P                              1               end of the hit cycle's records, then padding
P + 1 to T                     256             records after the trigger
=============================  ==============  ===============================================

The one exception is a capture in the first pass of the ring, which
starts at line 0 with the trace and ends when the writer first passes
line 511. When P is below 256 there, T lies in the same pass and the
ring has not wrapped at T, so the range starts at line 0 and holds P
lines before the trigger (P = 88 gives lines 0 to 344). A capture in the
first pass with P of 256 or above reaches T across the wrap and follows
the table, as does every capture after the first pass. A trace that has
written 600 lines and captures P = 88 thus has a range from line 352,
with 248 lines before the trigger. ``STATUS[8:0]`` is the allocator's
next line, which moves on after the ring stops in either revision, so P
and T are read from ``CAPTURE`` and ``STOP``.

Writing ends at T without a flush, so a packet that continues past T is
cut, and a decoder discards a packet that runs past the last line of
the range. Nothing after T reaches the side table. The allocator can
send side-table writes for lines above T together with lines T - 1 and
T, before the ring has stopped: the enter of block(T) + 1, and a sync
packet placed in line T + 1 or T + 2. Once P is captured these writes
are ignored. The block after T's block thus keeps its entry from the
earlier pass, and T's block has a valid entry only when its sync packet
starts at or before T.

The gate is formed from registers, so that no compare with T lies on
the path to the enables of the 32 side-table entries. Lines are taken in
order in a circular trace, so the write-enable logic compares each line
that it takes with T - 2 and sets a flag on a match. From the next line
taken on it knows that the next line is T - 1, and after that T. A sync
packet lies ``chunk_offset[6:5]`` lines after the line taken with it.
The gate then works as the following table gives. The flags are cleared
by the stop and by a trace start.

=====================  ==============================  =================================
Next line taken        Sync write ignored              Every enter ignored when
=====================  ==============================  =================================
T - 1                  ``chunk_offset`` is 64          T is the last line of its block
T                      ``chunk_offset`` is 32 or more  T is one of the last two lines
                                                       of its block
=====================  ==============================  =================================

The write-enable logic applies the following rules, in this order, to
each line that it takes while the ring is not stopped. The mode of the
trace is the one taken at its start, and ``CTRL.center`` is the value
held in the cycle in which the ring takes the line. A ``line_stop``
without a line counts as one on the last line written (section 10).

The write-enable logic reads the mode from ``ring_mode``, which holds
the new trace's mode from the cycle of ``ring_start`` on, and keeps no
copy of it. A stop line that arrives with ``ring_start`` is therefore
judged by the new trace's mode, and a capture in that cycle wins over
the clear of ``CAPTURE`` by the start. A stop hit on the first chunk of
a circular trace whose window is exactly one line (a 13-byte sync
packet, a 7-byte timestamp and 12 bytes of records) gives P = 0 and
T = 256, whatever the mode of the trace before.

1. Line T, while P is captured, is written and ends writing.
   ``STATUS.stopped`` is 1, and ``STOP`` reads T with its valid bit,
   from the next cycle.
2. A line with ``line_stop``, while no line is captured, is captured
   when the trace is circular, ``CTRL.center`` is 1 and the writer was
   active (``STATUS`` bit 9) in the cycle before. ``CAPTURE`` reads P
   with its valid bit from the next cycle, and ``STATUS.stopped`` stays
   0. Otherwise the ring stops after the line as in revision 1.
3. A line with ``line_stop``, while P is captured, is written. When the
   writer was active in the cycle before, it comes from a second stop
   hit and writing goes on to T. Otherwise the ring stops after it as
   in revision 1. ``CAPTURE`` keeps P in both cases.

A line taken under rule 2 or the first case of rule 3 does not close the
written range, so nothing becomes ready before the ring stops. A stop
hit whose S2 cycle comes while the lines of an earlier stop flush still
leave makes a flush of its own, whose last line lies after P and carries
``line_stop``, and writing goes on under the first case of rule 3. With
hits on records valid in cycles 0 and 1, P is the first hit's stop line
and the second trigger record ends in the second stop line.

The activity test tells the stop line of a hit from that of a trace
disable (5.5), which the allocator sends only after the writer has gone
idle. A stop line sent by a trace disable is never captured, even when
the next trace has started before the ring takes it. The writer is idle
from 3 cycles after the ``reg_valid`` of a write that clears
``CTRL.enable``.

Take a hit record that is valid at the slice pins in cycle 0. The
allocator makes its flush in cycle 2. The flush's lines leave the
allocator one a cycle, the first in cycle 2 when the window of that
cycle (``r + n``, 5.2) holds a full line and in cycle 3 otherwise, and
the ring takes each line 2 cycles after it leaves. The ring thus takes
the stop line in cycle 4 + j, with j as the following table gives.

=========================  ===
``r + n`` in cycle 2       j
=========================  ===
32                         0
1 to 31, or 33 to 64       1
65 to 96                   2
=========================  ===

A ``CTRL`` write with ``reg_valid`` in cycle t takes effect in cycle
t + 2 (section 8). Its value of ``CTRL.center`` therefore governs the
hit when t + 2 is at most 4 + j, and the earlier value governs
otherwise. A write that clears ``CTRL.enable`` with t at most j leaves
the writer idle in cycle 3 + j, so the hit stops the ring as in
revision 1 and nothing is captured. With t at most 0 the hit already
finds tracing disabled, and the disable's own flush stops the ring.

``CTRL.center`` is read at each stop line, unlike ``CTRL.mode``, which
is taken at the trace start. It can be set or cleared during a trace,
and once P is captured it no longer matters. A flush by ``CTRL.flush``
or ``halt_in`` on the way to T pads the residue as any circular flush
does, and writing goes on at the next line. A halt does not end the
mode, but the halted core retires nothing until its resume, so the
writer moves on only when ``ts_sync`` makes a timestamp pending (5.2).
A stop comparator that also halts its own core through the
cross-trigger matrix therefore leaves the ring short of T until
software resumes the core or disables the trace. A trace disable on the way ends writing at
the last line of its flush (rule 3), or at T when that flush reaches
past T (rule 1), and (``STOP`` - ``CAPTURE``) mod 512 lines then follow
the captured line. A trace start clears
``CAPTURE`` together with the stop.

In a stream trace ``CTRL.center`` is held and read back but has no
effect. A stop hit stops the ring as in revision 1 and ``CAPTURE``
stays 0. Centering would gain nothing there, because the halves written
before the trigger are already ready for the funnel, and the lines after
it reach the funnel for as long as the trace goes on. The opposite point
would also not lie 256 lines after the trigger, since a stream flush
moves the writer to line 0 of the other half.

A trace reset ends the mode with the trace. ``CTRL.center`` and
``CAPTURE`` read 0 afterwards and the ring is empty (9.1), so a capture
in progress is lost. A fabric reset alone does not reach the slices. A
capture and the writing towards T go on through it, and only the drain
of a ring that has already stopped is affected (9.4). The top sends no
register request in a slice's first cycle after a trace reset (2.3).
The first request that the slice takes reads ``CTRL.center`` and
``CAPTURE`` as 0, and a ``CTRL`` write in it takes effect 2 cycles
after its ``reg_valid`` like any other. A request in the first cycle
after a fabric reset finds both registers as they were.

Software tells the revisions apart by ``ID[15:8]``, which reads 1 or 2.
In revision 2, ``CTRL`` bit 4 also reads back as written. In revision 1
it is reserved, as ``CAPTURE`` is, so writes to either are ignored,
both read 0, and a stop hit stops the ring whatever was written to bit
4.

In revision 2 the write-enable logic holds the captured line and its
valid bit, compares the index of each line that it takes with T - 2,
and gates the close and the side-table writes as above. It reads the
trace's mode from ``ring_mode``, and takes ``writer_active`` from the
allocator through one register, which gives the value of the cycle
before (section 10). ``CTRL.center`` is one more bit of the slice
registers, and the top's ``ID`` holds the revision as a constant. The
front and the drain are the same in both revisions.

The change is sized in the following table, from a synthesis of each
changed module alone with the project's synthesis script. The cells
include the registers, and the limit is 250 cells added or moved on the
routed slice. The new cells of the write-enable logic are placed beside
its present cells, between the SRAM pairs and outside the 8.1 um pair
channels (12.1), so that no new cell stands in a channel and only the
nets named below cross it.

===============================  =========  =========  ==============================================
Part                             Registers  Cells      Placed
===============================  =========  =========  ==============================================
write-enable logic               14         73         beside the write-enable logic
slice registers                  1          15         with the slice registers (``CTRL.center`` and
                                                       the ``CAPTURE`` read-back)
hold and scan repair                        about 25   beside the new registers (estimate)
slice total                      15         about 113
top ``ID`` constant                         0          top registers
===============================  =========  =========  ==============================================

The new registers are ``capture_valid``, ``capture_line[8:0]``,
``active_previous``, ``opposite_near``, ``opposite_next`` and
``enter_hold`` of the write-enable logic, and ``trace_center`` of the
slice registers. Every register of revision 1 keeps its name and
function. Between the units the change adds 11 nets (``CTRL.center`` to
the write-enable logic, and the 10 bits of the capture back to the slice
registers) and a branch on 4 existing nets (``writer_active``,
``ring_mode`` and ``chunk_offset[6:5]``), besides about 75 nets inside
the write-enable logic. The top's ``ID`` changes only in constant bits
9:8 (from 01 to 10) of its read value, which adds no cell. A full
resynthesis of the slice gives 253 cells more than revision 1 (33,851
against 33,598), most of them a different mapping of unchanged logic, so
the ECO adds the change's own cells to the netlist of revision 1. The
ECO's timing report of the slice lists the paths to the side-table
enables, which must meet the slice's setup and hold limits.

6 Latency budget
================

A record valid at the pins in cycle 0 is registered at S0 (edge 1),
compared in S1 (edge 2), registered in ``bp_hit`` (edge 3), combined in
the top's matrix register (edge 4) and registered in the slice's halt
register (edge 5). ``halt_req`` is therefore high in cycle 5, against the
specification's limit of 6 cycles. The core's clock edge at the end of
cycle 5 is suppressed, so the records retired in cycles 0 to 5 are
traced and those shown from cycle 6 on are ignored until the resume.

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
and bursts never interleave: when the next burst's slice is nearer the
controller than the last one's, its first grant waits for the difference
of the two round trips. After the first grant of a burst, the controller
ignores that slice's ``drain_lines`` for its round trip plus 2 cycles
(5.7). The controller writes the slice number into the header beat, and
adds to its lost count the lines that it discarded for that slice (9.4).

The trace FIFO has 16 entries with Gray pointers crossing through
``rtu_sync``. Beats are written to the FIFO from a register after the
controller. Its credit loop, from a grant to the return of the freed
credit, is about 14 cycles for column 0 and about 21 for column 3, so a
far slice is drained at about 0.95 beats a nanosecond (testbench run
``test=fifo``) and a near one at the fabric's full rate. Its read side
drives ``trace_valid`` and ``trace_data`` from registers on
``clk_fabric``, and a beat moves when both ``trace_valid`` and
``trace_ready`` are high.

7.4 Configuration
-----------------

A request on ``cfg_in`` is a command word, followed by a data word for a
write. A word moves when ``cfg_in_valid`` and ``cfg_in_ready`` are both
high. Requests are carried out in the order of their command words, so
a read after a write returns the written value. After a trace reset the
decoder takes the next word as a command. The command word is laid out
below.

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
exactly 2 cycles, and answers its own registers with the same latency.
The decoder accepts a read only while the response buffer has room for
it. While the response buffer is full, ``cfg_in_ready`` is low for every
word, writes included. A write reaches its register at most 16 cycles
after its data word moves on ``cfg_in``.

8 Registers
===========

The slice and top registers are listed in the interface description,
section 4. A slice register write takes effect 2 cycles after
``reg_valid``, and a read returns the value held in the cycle after
``reg_valid``. Revision 2 adds ``CTRL.center`` (bit 4) and ``CAPTURE``
(5.10), which are reserved in revision 1, and the two revisions differ
in the revision field of ``ID``.

9 Resets
========

9.1 Trace domain
----------------

While the trace domain is in reset, ``cfg_in_ready``, ``cfg_out_valid``
and ``halt_req`` are low, records are not recorded, and no grant is
raised. ``cfg_in_ready`` and ``cfg_out_valid`` are low from the second
rising edge of ``clk_trace`` after ``rst_trace_n`` falls, and
``halt_req`` from the fourth. After it, every register is at its reset
value: tracing is disabled, every comparator is off, every mask is 0,
the ring is empty with its next line 0, and the timestamp is 0. In
revision 2 ``CTRL.center`` is also 0 and ``CAPTURE`` holds no line.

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
synchronizer, the other side's hold request. The write side holds at
most 4 cycles of ``clk_fabric`` and then 3 cycles of ``clk_trace`` after
``rst_fabric_n`` falls (a two-stage reset synchronizer and the request
register, then the two-stage request synchronizer, each with one cycle
for late resolution). The burst in progress then, and any beats still on
the bus, are discarded and counted. A burst whose first grant falls in
those cycles has started, so seen from the pins a reset can take the
tail of one burst and the whole of the next. The side that was reset
keeps its request until it sees the other side's acknowledgement, and
then waits three more cycles of its own clock before it moves again, so
that the synchronized pointers have settled. While the write side holds,
the controller raises no new burst. Beats of a burst already started are
still granted, so that the slice finishes its burst, but they are
discarded up to the burst's last beat, even when that arrives after the
hold has ended, and their lines are counted as lost for that slice. A
line that the slice itself has counted, a pad line of a burst cut by the
writer, is not counted again: the controller learns the cut from bits 25
and 30:26 of the slice's next header and adds only the discarded lines
ahead of the first pad line. The next burst starts only after that last
beat has arrived. A header discarded there takes its lost count with it,
so after a fabric reset the headers can count fewer lines than ``LOST``.
Beats in the FIFO or in the output register when the hold begins are
discarded without being counted. Both pointers and the credit count are
0 when the sides resume, and the next beat written is a header.

After a trace reset alone, a burst that was partly sent on
``trace_data`` is completed by the read side with pad lines, so the
consumer's framing holds, and the next beat is a header. A reset pulse
must last at least 3 cycles of its own clock, and both clocks must run
until the handshake has completed.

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
``chunk_offset``       7       residue length ``r`` before this chunk (0 to 64)
``line_emit``          1       a line is taken from the window this cycle
``line_index``         9       ring line of that line
``line_last``          1       stream mode: the writer leaves the half after it
``line_stop``          1       the ring stops after it; without ``line_emit``,
                               both refer to the last line written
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

In revision 2 the write-enable logic also takes ``writer_active``, the
allocator's active register, which ``STATUS`` reads in both revisions,
and reads ``ring_mode`` and bits 6:5 of ``chunk_offset`` (5.10).

The back drives the front with one signal, from a register.

=====================  ======  ====================================================
Signal                 Width   Meaning
=====================  ======  ====================================================
``half_ready``         2       bit ``h``: half ``h`` holds a ready block (stream
                               mode), or a burst of that half is in progress
=====================  ======  ====================================================

A half that the allocator leaves in cycle ``t`` shows on ``half_ready``
from cycle ``t+4``, and the allocator counts it as ready from ``t+1``
to ``t+3`` by itself. The bit falls 2 cycles after the last grant of
the half's last burst. A pending close served then writes its first line
into that half about 3 cycles later, after the burst's last read.

11 Sizes
========

The planned sizes were corrected from the first synthesis and placement,
and again from the routed levels, as the following table shows.
``COMPARATORS`` was set to 4, the least accepted, because the slice was
over its first plan at any count. The records of these runs are in
runs/.

=====================  ============  =====================  =============================
Level                  First plan    Measured               Run
=====================  ============  =====================  =============================
slice, 6 comparators   26,000        about 43,000 placed    slice_place_no_repair
slice, 4 comparators   26,000        37,923 placed          slice_ci_flow
slice, 4 comparators   26,000        42,072 routed          slice_signoff (checks)
top, own cells         15,000        26,272 placed          top placement, provisional
top, own cells         15,000        28,412 routed          top_signoff (checks)
=====================  ============  =====================  =============================

The slice's planned size is now 42,000 routed cells (38,000 placed) and
the top's 28,500 routed, taps and fillers left out. The slice's excess
over the first plan lies in the lane layout and chunk shifters (about
12,000 cells), which the first estimate did not count, and the clock
tree and hold repair add about 4,000 cells after placement. The top's
excess lies in the trace FIFO's read multiplexer and the bus stop
registers.

12 Floorplan
============

12.1 Slice
----------

The slice outline follows from the placed standard-cell area of run
slice_ci_flow (5,968 um2, taps included). At 52% utilization of the core
less the eight SRAMs (8 x 702.24 um2), the core is 5,968 / 0.52 + 5,618
= 17,095 um2, 130.7 um square. It is rounded up to 131.76 um (61 steps
of 2.16 um, a whole number of rows and of M4 tracks) in a die of 136.08
um, with a margin of 2.16 um on each side.

The 52% is held at placement, before the clock tree and hold repair,
since that is the stage from which the outline was sized. The placed
slice must stay within 2 points of it (``check-utilization``), which
covers the spread of synthesis and placement repair between runs
(5,968 um2 in slice_ci_flow and 5,990 um2, 51.0%, in the release
run). The clock tree, about 7,400 hold buffers and later repair then
add about 12% of cell area, so the routed slice stands at 57.1%, which
routes with no router violation (release run).

Data flows from north to south. The input registers and comparators lie
in a band of about 43 um along the north edge. The SRAM pairs stand in
two columns of two against the west, east and south edges of the core,
each pair with A in MY and B in R0, their pins facing one 8.1 um channel
that carries the pair's address, enables, write data and read
multiplexer. B sits 0.144 um higher than A, so the two pin rows use
alternate M4 tracks. The encoder, packer and merge lie in the 49 um
column between the two columns of pairs.

The 1,037 north pins (records and ``halt_req``) alternate between M3 and
M5, each layer on a 0.144 um step, the least common step of both track
pitches, so they take about 75 um of the 131.76 um edge in lane order.
The drain, register bus, breakpoint, timestamp, clock, reset and scan
pins are on the south edge, the drain pins under each column's channel
and ``clk_trace`` at the south centre.

12.2 Top
--------

The die is two rows of four slices with a horizontal spine between them,
a west column and a band along the north and south edges for the port
buffers. Its height is band + slice + spine + slice + band, with bands of
6.48 um and a spine of 25.92 um, which carries about 500 signals. The
width is 1.8 times the height, and the west column takes what the slices
leave, but never less than 25.92 um. The channels between slices in a
row are 2.16 um, against a limit of 12 um. The south row is mirrored
about the x axis, so every slice's south edge, with its clock, drain and
register pins, faces the spine. The measured die is given in the README
with the run that placed it.

13 Clocking
===========

``clk_trace`` enters at the south-west corner. A trunk runs up the west
column to the middle of the spine, and a balanced tree reaches each
slice's clock pin and the spine's registers. The insertion delay limit of
595 ps from the pin to any register is shared as about 200 ps inside a
slice and the rest in the top's trunk and tree, which delivers the slice
pins early by the slices' own insertion delay, so that flat skew stays
under 100 ps. The tree builder is given 40 ps of skew in the slice and
40 ps in the top. A clock-tree trial on the placed slice gave 179 to 198 ps
of insertion delay and 18.7 ps of skew (run slice_cts_trial). The SRAMs'
clock gates leave the clock net while the tree is built and are then
joined to it as section 13.1 states. The routed slice's tree was 174 to
209 ps deep at the slow corner in release 1.0. Flat timing across both levels reads
489.9 ps of insertion delay and 65.8 ps of skew at the slow corner, and
51.2 ps at the fast corner (run flat_hold_views). The earliest register
is one of the top's own and the latest a slice's lane register behind
its clock gate.

``clk_fabric`` drives only the FIFO's read side and the trace output
registers in the west column.

Flip-flops and clock gates are LVT. The clock trees use SLVT buffers,
which gave the slice a tree of 188 to 213 ps against 221 to 246 ps in
LVT (run slice_clock_tree). Logic may use LVT, RVT and SLVT, and SLVT is
held under 35% of the cells.

13.1 SRAM clock gates
---------------------

Each ring SRAM is clocked through a clock gate of its own
(``rtu_clock_gate`` in the SRAM wrapper ``rtu_sram``), because the
SRAM's view charges 1.345 pJ on every edge of its clock pin, whether
the SRAM is accessed or not. The gate's enable is the SRAM's access in
that cycle, a write or a read of its half, which is also its chip
enable:

==========  =====================================================================
SRAM        Access (gate enable and ``ce_in``)
==========  =====================================================================
half A      ``write_valid & ~write_line[8]  |  read_en & ~read_line[8]``
half B      ``write_valid &  write_line[8]  |  read_en &  read_line[8]``
==========  =====================================================================

``write_valid`` and ``write_line`` are registers of the write-enable
logic (S5). ``read_en`` is the drain's ``beat_line`` qualified by its
abort terms, and ``read_line`` its ``beat_address``, all registers.
Every term is launched on ``clk_trace`` in the cycle before the SRAM's
edge. The gate's latch is transparent while its clock is low and holds
from the rising edge, so the enable is sampled at the rising edge of
the gate's own clock pin and must be set up there. That pin stands
where a register's feed buffer stands (below), so it sees the clock
earlier than the registers by a feed and a leaf buffer, about 55 to 68
ps at SS and 34 to 40 ps at FF by the library tables. The enable's
setup loses that much of the 888 ps period, and its hold gains it.

The SRAM sees a rising edge exactly in the cycles in which its chip
enable is high, so every write and read takes place as before. In the
other cycles it sees no edge, and its read port holds the last word
read, where an ungated clock made it unknown. The drain takes the read
port only in the cycle after its own read (``out_read``), so no
register or port sees the difference. For the same reason a gate whose
enable is stuck at 1 changes no output, only the power. ``rtu_sram``
therefore checks in simulation that its SRAM's clock rises in exactly
the cycles in which its chip enable is high, and the power goals of
section 16 fail when a single SRAM is left ungated.

The cases around resets and trace control are as follows.

==========================================  ==================================================
Case                                        What the SRAM sees
==========================================  ==================================================
``rst_n`` low                               ``write_valid`` and ``beat_line`` are reset, so
                                            the enable is 0 from the first reset edge and the
                                            SRAM gets no edge; an unknown enable before reset
                                            has acted reaches no register
first cycle after reset                     no access, since both registers leave reset at 0;
                                            the first edge comes with the first line written
                                            after a trace start or a read of a burst
trace start                                 no change: the first line of the trace is written
                                            through the same enable
stop and flush                              the padded lines and the line with ``line_stop``
                                            are written through the same enable; after a
                                            stop, writing ends and the gates of the half
                                            close unless the drain reads it
drain read cut by a write (``beat_abort``)  ``read_en`` is 0 in that cycle, so the read
                                            opens no gate; a write to that half in the
                                            same cycle opens its gate for the write
both halves in one cycle                    a write of one half and a read of the other open
                                            the gates of both; one half is never written
                                            and read in one cycle (the ring's assertion)
==========================================  ==================================================

The gate's test pin is ``scan_en``. In shift the gate is open, so every
SRAM is clocked at each shift edge as before, with its chip enable taken
from the registers being shifted; the SRAMs' contents are not defined
after a shift. At capture (``scan_en`` 0) the gate follows the access,
as in functional mode.

A clock gate cannot drive an SRAM's 25 fF clock pin: an ICGx1 into it
rises in about 187 ps at typical and 290 ps at SS, against 60 ps at
clock pins and the SRAM's own limit of 227 ps. Each gate therefore
drives a leaf buffer (``BUFx12f``, SLVT) beside its SRAM's clock pin.
A gate in series below the net that feeds the register leaves would add
17 ps (FF) to 34 ps (SS) to every SRAM clock, against the slice's 14.4
ps of hold slack in release 1.0. The gate therefore takes the place of
a feed buffer: it is fed from the net one level above the leaves'
feed, nearest the SRAM's clock pin, so that gate and leaf buffer stand
where a register has feed and leaf. The source is taken only from
branches that pass no other clock gate on their way up to ``clk_trace``
(the lane registers' branches do), and the flow stops if a gate's
clock path holds another gate. Gate and leaf buffer are placed by
query beside the clock pin. The gates leave the clock net while the
tree is built, so that the tree builder neither gives them a branch of
their own nor loads a branch with them, and are joined once it stands.
Two gate pins (about 2.1 fF each at SS) then load a balanced net, where
release 1.0 put two leaf buffers on the feed net below it. A pair of
SRAMs hung on a feed net directly had slowed that feed and every leaf
behind it by up to 58 ps (run slice_clock_sram).

Before hold repair the flow prints each SRAM's clock arrival at both
corners against the mean arrival at the registers that launch into its
input pins (87 for each SRAM), and stops when one lies more than 20 ps
from that mean. The 20 ps is half the tree's skew bound, so an SRAM
stays within the spread of the registers around it. The hold of the
SRAM inputs and the setup of the read data are then signed off at both
corners with extracted parasitics.

14 Power grid
=============

A slice has M1 and M2 rails, M5 straps over the SRAMs that reach their
M4 supply pins, M6 straps, and its supply pins on M6. The top adds M7
straps over the whole die, joined to the slices' M6 pins, and a mesh on
M8 and M9. The top is fed at bump sites every 50 um for each rail, as
points on the M9 straps under a 16 um pad. From the die's lower left
corner, the VDD bumps stand at (25 + 50i, 25 + 50j) um and the VSS bumps
at (50 + 50i, 25 + 50j) um, 72 and 66 of them. The static drop limit of
3% per rail is shared as 1% inside a slice and 2% in the top grid.

The drop is analysed at the workload's power (section 16), with 2 mW
added to each SRAM's own Liberty power. In the run top_signoff_review
that gave about 5.2 mW an SRAM and 41.3 mW of a slice's 68.4 mW (69.4
mW in the release 1.0 run), and 3.3 to 3.8 mW an SRAM with the clock
gates of release 1.1, against the 2 mW an SRAM that the plan named, so
the drop figures are on the safe side.

The M8 and M9 straps are sized from the current that they carry. In
release 1.0 the eight slices and the top drew 0.56 W, 0.80 A at 0.7 V, so a VDD bump
carries 11.1 mA and a VSS bump 12.1 mA. The drop across the mesh grows
with the sheet resistance of one rail, R = rho p / w, where rho is
0.4 ohm per square on M8 and M9, w is the strap width and p the pitch of
one rail's straps. The M7 straps and the vias down to the slices' pins
add a part that does not depend on R. The first grid (w = 1.6 um,
p = 10.8 um, R = 2.7 ohm) dropped 3.50% on VDD, and a trial with
R = 1.08 ohm dropped 1.79% (runs top_signoff_review and top_grid), so
the mesh takes 1.06% per ohm at 11.1 mA a bump and the rest is 0.65%.
The factor, 0.67 I R / V per bump, is about five times that of a sheet
fed at a point, because each slice's current rises through its own pins
rather than spreading evenly.

With 10% of the 2% share kept in hand, the mesh may take 1.15%, so at
release 1.0's current R had to stay under 1.09 ohm on VDD. VSS carries
9% more current a bump and is left with less in hand. Release 1.0's
straps were 2.0 um wide, a rail's straps every 5.4 um with 0.7 um
between VDD and VSS, R = 1.08 ohm. That broke the kit's spacing of
1.0 um between wide M8 and M9 wires that run side by side (the DRC
deck's M8.S.8 and M9.S.8), which the router marked 327 times. The
straps are now 1.7 um wide with 1.0 um between them, at the same
pitch of 5.4 um, equal to that of the M7 straps below, so every M7
strap still meets an M8 strap of its rail. That is R = 0.4 x 5.4 / 1.7
= 1.27 ohm.

The SRAM clock gates (13.1) lower the current. At release 1.1's
expected 463.5 mW, 0.66 A at 0.7 V, a VDD bump carries about 9.2 mA, so
the mesh takes about 1.06 x 9.2 / 11.1 = 0.88% per ohm, 1.12% at
1.27 ohm, with about 0.54% for the rest: about 1.66% on VDD, inside the
2% share. The mesh covers 63% of M8 and M9, which carry no signals in
the top. The record run of release 1.1 read 1.64% on VDD and
1.69% on VSS in the top, and 0.28% and 0.29% inside a
slice, so the rails sum to 1.92% and 1.98% against 3% (run
release_1_1_record, ``check-ir-sum``). Release 1.0 read 1.82% and 1.93%
in the top with the wider straps and the higher current.

15 Port budgets
===============

The external budgets count from the mean clock arrival at the port
registers. A slice's budgets are split from them, with the top's port
buffer and wire charged to the top, as the following table shows.

==========================  =============  ==============================================================
Ports                       Top            Slice
==========================  =============  ==============================================================
records in                  445 ps         485 ps (445, outside driver 4, band buffer 34, rounded up)
halts out                   445 ps         490 ps (445, band buffer and wire 43, rounded up)
configuration in and out    355 ps
trace output, trace_ready   450 ps
slice to spine, each way                   444 ps (registered at both ends, split evenly)
scan, functional mode                      655 ps (355 and up to 450 um of buffered wire)
any port, shift mode        4.0 ns         5.0 ns
==========================  =============  ==============================================================

The top's port registers, from whose mean arrival the records are
launched, lie earlier than the slices' registers, most of all the lane
registers behind their clock gates. A slice therefore repairs the hold
of its record inputs as if a record arrived 25 ps before its own mean
arrival, on the branches into the lane registers, where the delay
costs no setup (run flat_hold_views). The slice views are written with
the slice's derates, so that their setup and hold arcs carry its own
on-chip variation.

16 Power
========

Power is taken over the steady part of the sustained workload
(``test=workload``), without its drain, from the activity of slice 0
for a slice and of the whole block for the top. The goals are 57.5 mW
for a slice and 472 mW for the block, in both revisions.

In release 1.0 the workload drew 69.4 mW a slice and 566.9 mW in all,
eight slices and 11.5 mW of the top's own cells. The eight SRAMs drew
41.3 mW of a slice's 69.4 mW, each 3.16 mW of its own view's power plus
the 2 mW a macro that the analysis adds. These figures, like every
power figure through an SRAM, are estimates, since the SRAM's view is
typical only. Of the 3.16 mW, the clock pin
takes 1.345 pJ at each rise and each fall, 3.03 mW at 888 ps, with or
without an access. In the workload an SRAM of half A is accessed in
55.5% of the cycles and one of half B in 38.2%. Clocked only when
accessed (13.1), each SRAM of half A saves 3.03 x 0.445 = 1.35 mW and
each of half B 3.03 x 0.618 = 1.87 mW, 12.9 mW a slice. The expected
power is then as the following table shows. The gates' own clock pins,
eight ICGx1 on every edge, and the leaf buffers, which now switch only
with their SRAM, are left out of the estimate (under 0.1 mW a slice).
The 3.16 mW holds no power of the SRAM's input pins, which its view
charges 0.013 pJ a transition and gating does not change. Should the
measured run annotate them, they add up to about 3 mW a slice at the
workload's write rate, more than the 1 mW left to the goal, so the
margin is judged on the measured breakdown of each SRAM.

==========================  ================  ==============  ==============
Level                       Release 1.0       Expected        Goal
==========================  ================  ==============  ==============
slice                       69.4 mW           about 56.5 mW   57.5 mW
block (eight slices, top)   566.9 mW          about 463.5 mW  472 mW
==========================  ================  ==============  ==============

Every SRAM must be gated to meet the goals, since one ungated SRAM costs
1.35 to 1.87 mW.

The whole sign-off runs of release 1.1 (run release_1_1_record)
measured the figures below. A gated SRAM of half A draws 1.808 mW of
its own view's power and one of half B 1.288 mW, against 3.16 mW
ungated; the view charged no power on the input pins in these runs.

==========================  ================  ==============  ==============
Level                       Release 1.0       Release 1.1     Goal
==========================  ================  ==============  ==============
slice                       69.4 mW           56.4 mW         57.5 mW
block (eight slices, top)   566.9 mW          463.7 mW        472 mW
==========================  ================  ==============  ==============

The slice's SRAMs draw 28.4 mW of its 56.4 mW, 2 mW of each of them
added for the drop analysis. The top's own cells draw 12.8 mW, 1.3 mW
more than in release 1.0. The breakdown by group and the drop per rail
are in runs/release_1_1_power.rst.
