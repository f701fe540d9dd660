.. ------------------------------------------------------------------
.. flush_mends.rst
.. Trace lost around flushes and the untimed scan enable
.. ------------------------------------------------------------------

==========================================================
Trace lost around flushes, and the untimed scan enable
==========================================================

1 Faults
========

Releases 1.0 and 1.1 share three faults of function and one gap in
sign-off.

Records around flushes. A flush rounds the residue up to 64 bytes
(specification 5.2, rule 7), and the room was ``80 - r``, so the cycle
after a flush whose window held 65 to 80 bytes had 16 bytes of room.
At four 8-byte records a cycle, three were dropped behind an overflow
packet at each ``CTRL.flush`` and at each halt of a core by its own
comparator. In revision 2 the stop flush also held the allocator until
its last line had left, so the records of up to two cycles after a
centered trigger, the ones that the mode exists to keep, were dropped.

Flushes at a half boundary. The allocator marked a stream flush's last
padded line as the end of a half only when that line lay in the half
of the write position. When the write position was already in the next
half (a residue of 32 or more at line 255, or an earlier flush's half
end in the window), the flush closed the new half, and the writer
jumped back to line 0 of the half just closed and dropped it. When a
disable's padding spilled into the next half, the spilled line was
never closed and was lost.

Scan enable. Both levels' functional and shift constraints held
``scan_en`` by case analysis, so no path from it was timed on the
extracted layout. The slice's bench list also left out ``+test=sync``,
the run of four records of exactly 32 bytes a cycle.

2 Mends
=======

The S4 window grows from 80 to 96 bytes, and the room is 48 bytes up to
a residue of 48 and ``96 - r`` above, so it is never below 32 bytes.
The merge's residue register grows from 48 to 64 bytes. A stop flush
no longer holds the allocator: chunks are placed while its lines leave,
no sync packet is placed until its stop line has left, and a block
entered in those cycles is sent to the side table one cycle after that
line, so that no side-table write reaches the ring ahead of the stop.
A stream flush ends the half of the line leaving next (``line0``), and
a disable also closes lines that spill into the next half. The shift
mode leaves ``scan_en`` free at both levels, so its tree to the scan
flip-flops, the clock gates and the slices is timed at the 10 ns shift
clocks with the shift port budgets. The specification (5.1, 5.2, 5.5,
5.10) and the interface's table of requests that meet state the rules.

3 Tests
=======

Each new bench case failed on the allocator of release 1.1 and passes
on the mended RTL, as the following table lists.

=================================  ===========================  ==============================================
Case                               Run                          Failure on the release 1.1 allocator
=================================  ===========================  ==============================================
``CTRL.flush`` at line 255         ``+test=flush``, slice 3     half A dropped, 256 lines lost, 2 records
                                                                dropped
two flushes two cycles apart       ``+test=flush``, slice 7     9 lines of half A lost, ``STATUS`` 27
                                                                against 285
disable at line 254                ``+test=stream``, slice 1    line 256 never drained, ``STATUS`` 256
                                                                against 0
stop flush from line 511           ``+test=stream``, slice 2    ``STATUS`` 256 against 2
halt at four 8-byte records        ``+test=sync``, slice 1      3 records dropped (``DROPPED`` 3)
centered trigger at full rate      ``+test=center``, rev. 2     8 records dropped after the captured line
=================================  ===========================  ==============================================

Two more cases were added for mutants that survived the mended RTL,
and each fails on its mutant applied by hand. A flush served with a
window of exactly 96 bytes (``+test=sync``, slice 5) kills the top's
mutant 111 (``window[5]`` stuck at 0 in the allocator's ``end_slot2``).
Half B closed at block 25 and half A closed behind it while the output
is held (``+test=flush``, slice 0) kills the slice's mutant 31
(``ready_ahead[25]`` stuck at 0 in the drain's search from its
pointer).

4 Layout and sign-off
=====================

The slice was built again from the mended RTL, revision 2 again as its
ECO on the routed base, and the top again around both, by ``make
signoff SIGNOFF_FLAGS=--record`` on a clone of commit 0e81b0e with an
empty build folder (run flush_mends_record, 12:53 to 14:34 UTC on
2026-12-22). Its figures are in runs/signoff.csv; those of release 1.1
come from run release_1_1.

::

  SIGNOFF PASS rtu_slice: 29 passed; not applicable: frozen, antenna, levels, faults, record
  SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, levels, faults, record
  SIGNOFF PASS wickham_rtu: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS wickham_rtu_eco: 31 passed; not applicable: antenna, faults, record

==================================  ==============  ==============
Figure                              Release 1.1     0e81b0e
==================================  ==============  ==============
slice setup, slow corner (ps)       +16.4           +18.1
slice hold, fast corner (ps)        +10.0           +12.9
ECO slice setup / hold (ps)         +15.8 / +11.1   +17.4 / +12.7
top setup / hold (ps)               +29.6 / +6.1    +14.0 / +5.4
ECO top setup / hold (ps)           +30.2 / +6.1    +13.3 / +5.2
slice power, workload (mW)          56.4            56.7
block power, base / ECO (mW)        463.7 / 464.3   466.3 / 466.9
slice placed cells                  45,948          46,722
ECO slice resized / removed         42 / 133        39 / 101
slice drop, worst rail (%)          0.29            0.35
slice scan_en setup, shift (ns)     not timed       +3.62
top setup, shift mode (ps)          not read        +190.4
mutants caught, slice / top         26 / 29 of 30   26 / 29 of 30
==================================  ==============  ==============

The slice's mutant survivors are 2, 13, 14 and 24, the top's 21, and
the top's control survivor 108, as in release 1.1. The own checks pass
for both revisions: flat setup +16.9 ps and hold +5.7 ps (+16.8 and
+6.0 ps in revision 2), flat insertion 493.2 ps slow and 341.7 ps fast,
flat skew 60.5 ps and 39.9 ps, and the drop summed per rail 2.00% VDD
and 2.02% VSS (slice 0.35 and 0.32%, top 1.65 and 1.70%). The top's
worst setup path is now a port path into a slice (``rec4_data[502]``);
its cause was not analysed.

5 Open
======

Main is signed off at commit 0e81b0e but not released: its release run
from a clean checkout with the release bars has not been made. The top
brings ``scan_en`` to the slices' pins later than the slice's 5.0 ns
shift budget assumes (about 5.8 ns); both levels and the flat shift
timing pass with over 2.5 ns to spare, and the sign-off command does
not compare the levels' budgets. The bench's lags from a ``CTRL`` write
to the flush (3 cycles) and the disable (2 cycles) are measured by the
bench and not stated in the specification.
