.. ------------------------------------------------------------------
.. slice_signoff_review.rst
.. Slice sign-off after the second review's changes
.. ------------------------------------------------------------------

=============================
Slice sign-off, second review
=============================

1 Changes
=========

The second review of the plan (``doc/design_review.rst``, T1 to T3)
changed the slice's RTL in three places: lanes are ignored in the cycle
after ``halt_req`` is high, sync packets take only the room that the
records leave, and a stream flush keeps its half open while the other
half is still ready. At placement the worst setup slack went from
+46.0 ps to +47.0 ps and the cell count from 37,618 to 37,816.

The first whole run of the rebuilt slice failed ``clocks``: 27 of 1,505
port registers, all in the drain's output data, came up to 50.0 ps after
the mean arrival, against 44.4 ps::

  fail port_skew/func/SS/clk_trace: 0.049972 ns (at most 0.0444), u_drain.drain_data[124]$_SDFF_PP0_/CLK at 0.2421, mean 0.1921

The tree had been built with 60 ps of skew allowed. With 40 ps
(``flow/rtu_slice/config.mk``) the worst port register lies 29.4 ps
from the mean. The same run caught 24 of 30 mutants; four more
directed sequences in the testbench (a late sync packet in block 14, a
short block dropped while ready, a halt flush followed by a stop flush
at 64 bytes of residue, and the header timestamp against the records of
its block) raised that to 26.

2 Run
=====

``signoff run signoff/rtu_slice.toml -j 8 --record --out build/signoff/rtu_slice``
on the slice built from commit 2b8dfb7, which took 20 minutes. The
verdict was::

  SIGNOFF PASS rtu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

======================  ==================================================
Figure                  Sign-off
======================  ==================================================
setup slack             +30.7 ps (func, slow corner)
hold slack              +8.4 ps (fast corner)
clock latency           191.7 ps (mean)
clock skew              68.7 ps
port skew               29.4 ps, limit 44.4
static drop             0.92% (6.4 mV), limit 1%
power                   68.4 mW, 41.3 mW of it in the SRAMs
cells                   42,072 placed, 33,590 synthesized
cell area               6,352 um2
mutants                 26 of 30 (86.7%), control 20 of 20
======================  ==================================================

3 Notes
=======

The static drop of 0.92% leaves 0.08 points of the slice's 1% share.
Four mutants survive: the header timestamp's hold register read one
cycle after its load, a term of the write-enable logic that never acts
alone, the chunk's lane 0 clock gate held open, and a bit of the ready
block search that never decides the result. They were traced by hand
at this run. Mutants 2 and 14 have since been proved equivalent, and 13
and 24 are still undecided (testbench README, section 6).
