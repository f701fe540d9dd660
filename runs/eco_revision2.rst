.. ------------------------------------------------------------------
.. eco_revision2.rst
.. Revision 2 as an ECO on both routed levels
.. ------------------------------------------------------------------

=======================
Revision 2 ECO runs
=======================

1 Runs
======

The ECO was first run on the base of the morning, and again on the base
rebuilt with the slice's SRAM leaf buffers, the record inputs' extra
hold margin and the derated views. The second set of runs is the one
that counts. It used the following commands.

::

  make eco-slice NUM_CORES=4
  make eco-top NUM_CORES=4
  signoff run signoff/rtu_slice_eco.toml --only frozen,goals,slack,equiv,rtl -j 4 --out build/signoff/eco_slice_try3
  signoff run signoff/rtu_slice_eco.toml --only frozen,placement,goals -j 2 --out build/signoff/eco_slice_goals
  signoff run signoff/wickham_rtu_eco.toml --only frozen,goals,slack,placement -j 4 --out build/signoff/eco_top_try
  signoff run signoff/wickham_rtu_eco.toml --only frozen,placement,bench,goals -j 4 --out build/signoff/eco_top_goals
  signoff run signoff/wickham_rtu_eco.toml --only bench -j 2 --out build/signoff/eco_top_bench
  signoff run signoff/rtu_slice_eco.toml --only bench -j 2 --out build/signoff/eco_slice_bench
  make check-scan-shift SCAN_NETLIST=$PWD/build/eco/flow/rtu_slice/results/6_final.v CHECKS_DIR=$PWD/build/eco/checks

The goals need ``die_area_um2``, which only the placement check
measures, and the top's goals need the bench's figures too, so a
selection without those checks leaves the goals in error. The runs with
them pass the goals at both levels. The slice ECO was run a second time
after the hold section was added to the ECO script, and its DEF and
netlist came out identical.

The table below compares the runs. Slack is the flow's extraction, both
corners in one session, except where sign-off is named.

=============================  ==========  ==========  ==========  ==========
Figure                         first run   slice       slice       top
                               old base    old base    current     current
=============================  ==========  ==========  ==========  ==========
cells added                    253         213         185         5
cells moved                    0           2           3           0
cells resized                  0           14          13          0
cells removed                  164         122         102         5
setup slack (ps)               -181.8      +9.7        +10.3       +13.9
hold slack (ps)                +14.4       +11.9       +12.6       +0.4
sign-off setup slack (ps)                  +19.5       +20.0       +14.6
sign-off hold slack (ps)                   +10.2       +10.0       +3.2
equivalence                                fail        pass
=============================  ==========  ==========  ==========  ==========

2 Equivalence of reg_rdata[0] to [8]
====================================

Sign-off's equivalence check of the first ECO slice failed on nine
registers:

::

  FAIL  equiv        5 of 6 items passed, 228 s
          fail registers: 9 of 6695 registers' next states differ from the synthesised netlist

The cones of these registers in the ECO layout's netlist were compared
with the new netlist by their supports, the registers and ports that
each cone reaches. The cone of reg_rdata[0] reached neither
capture_line[0] nor capture_valid, so it had not been patched at all.
The cones of reg_rdata[1] to [8] reached eleven registers of
u_front.u_allocator (active, residue, slot_stop, start_pending), which
the read multiplexer never reads.

The cone patch paired nets by their values over random leaf values. The
new read term, CAPTURE's address decode with capture_valid and a bit of
capture_line, is true in too few random patterns to differ from the old
constant, so reg_rdata[0] looked unchanged. Other nets of the new read
multiplexer took base nets of the allocator that had the same values in
every pattern. Random simulation of the ECO netlist shares this blind
spot, which is why it found no difference.

Nets are now paired by value and support together. Where the values
agree and the supports differ, a SAT proof of the two cones decides.
The proof found reg_rdata[0] changed and the new netlist's slot_stop and
line_stop_s3 equal to the base ones, whose cones read trace_mode
redundantly. The patch shrank from 197 copied gates to 170, and the
slice passes equivalence and the RTL comparison:

::

  PASS  frozen       5 of 5 items passed, 97 s
  PASS  equiv        6 of 6 items passed, 166 s
  PASS  rtl          7 of 7 items passed, 302 s
          note: not a full proof: 10 of 20986 compare points rest on 20000 random cycles (u_drain.dropped_count[0], ...)
  PASS  slack        36 of 36 items passed, 326 s
  ERROR goals        1 of 2 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2

With the placement check in the selection the goals pass (2 of 2,
eco_cells_touched 188 of at most 250).

3 Top hold
==========

On the old base the top missed hold by 0.5 ps on u_slice1/rec_data[503]
and [504], and its repair round had put 2,141 buffers on them. The ECO
stage of a level without the repair round now puts one delay cell
(BUFx2_ASAP7_75t_R) beside each pin that misses hold, at most 20, with
insert_buffer and its own instance and net names. A cell costs about
30 ps of setup on rec_data[758] at the slow corner, because the record
bits are tight both ways, so a pin with less than 45 ps of setup slack
keeps its miss and is reported.

On the current base the top meets hold at +0.4 ps without a cell, and
the stage inserts none. Sign-off's slack check passes at the top with
+14.6 ps of setup and +3.2 ps of hold. Trials with a 2 ps margin inserted six to eight
cells, and the setup slack fell from +13.9 ps to +0.0 and -0.4 ps, so
no margin is kept.

4 Scan chains
=============

The new flops join the chain of the nearest base flop, which is chain 0
for all of them: 14 follow u_ring.write_data[3] and one follows
u_regs.g_cmp[2].u_control.value[4]. The scan shift passes on the
following chains.

==========  ==========  ==========
Chain       Flops       Predicted
==========  ==========  ==========
0           1,685       1,674
1           1,670       1,674
2           1,670       1,674
3           1,670       1,673
==========  ==========  ==========

The stitching is kept, and the specification's table of chain lengths
is to be corrected to the measured lengths.

5 Bench
=======

The patch now carries the model and testbench of revision 2 beside the
RTL. The patched design description gives the bench RTU_REVISION = 2
and the run ``+test=center``. The top's bench already has twelve runs,
the most that sign-off takes, so its second random seed runs as an extra
bench with the same define. The bench check passes on both sign-off
configurations, with ``+test=center`` among the runs.

6 Open
======

* The equivalence and RTL comparisons of the top were not run, nor
  DRC, LVS, the drop, gate-level simulation, coverage, mutants and flat
  timing at either level.
* The router leaves 327 spacing markers on the M8 and M9 supply straps
  of the top, as it does on the base top.
* The second random seed of the top's bench runs only in coverage and
  mutants, which count extra benches, and not in the bench check.
