.. ------------------------------------------------------------------
.. eco_revision2.rst
.. Revision 2 as an ECO on both routed levels
.. ------------------------------------------------------------------

=======================
Revision 2 ECO runs
=======================

1 Runs
======

Revision 2 was run as an ECO on the final base, whose slice was rebuilt
with M5 straps every 2.7 um and whose top was rebuilt over that slice.
The runs on the two earlier bases are summed up in the table of section
1.2. The runs on the final base used the following commands.

::

  signoff run signoff/wickham_rtu.toml --only slack -j 4 --out build/signoff/base_top_slack
  make eco-slice NUM_CORES=4
  make eco-top NUM_CORES=4 ECO_HOLD_SPEF=$PWD/build/signoff/base_top_slack/parasitics/FF.spef
  signoff run signoff/rtu_slice_eco.toml --only frozen,placement,goals,slack,equiv,rtl -j 4 --out build/signoff/eco_slice_final
  signoff run signoff/wickham_rtu_eco.toml --only frozen,placement,slack,goals,bench -j 4 --out build/signoff/eco_top_final
  signoff run signoff/rtu_slice_eco.toml --only rebuilt -j 1 --out build/signoff/eco_slice_rebuilt_before
  make check-scan-shift SCAN_NETLIST=$PWD/build/eco/flow/rtu_slice/results/6_final.v CHECKS_DIR=$PWD/build/eco/checks
  make handoff REVISION=eco
  signoff run signoff/rtu_slice_eco.toml --only rebuilt -j 1 --out build/signoff/eco_slice_rebuilt
  signoff run signoff/wickham_rtu_eco.toml --only rebuilt -j 1 --out build/signoff/eco_top_rebuilt

The ECO and its sign-off runs were made twice at both levels, the
second time after the correction of section 3. The tables give the
second runs. The top's ECO reads the base top's sign-off parasitics
(section 2), so the base top's slack check was run first. Its run
folder is named on the command line, since the base configuration's
own run folder, ``build/signoff/wickham_rtu``, holds no run of the
final base.

1.1 Release base
----------------

The base of the release run (slice record inputs repaired with 25 ps,
run flat_hold_views) was taken as the start of the final runs, with
these commands in the project's own build, whose databases equal the
release run's bit for bit.

::

  make eco-slice NUM_CORES=4
  make eco-top NUM_CORES=4 ECO_HOLD_SPEF=<release run>/signoff/wickham_rtu/parasitics/FF.spef
  signoff run signoff/rtu_slice_eco.toml --only frozen,placement,goals,slack,equiv,rtl -j 4 --out build/signoff/eco_slice_final
  signoff run signoff/wickham_rtu_eco.toml --only frozen,placement,slack,goals,bench -j 4 --out build/signoff/eco_top_final
  make check-scan-shift SCAN_NETLIST=$PWD/build/eco/flow/rtu_slice/results/6_final.v CHECKS_DIR=$PWD/build/eco/checks
  make handoff REVISION=eco
  signoff run signoff/rtu_slice_eco.toml --only rebuilt -j 1 --out build/signoff/rtu_slice_eco_rebuilt
  signoff run signoff/wickham_rtu_eco.toml --only rebuilt -j 1 --out build/signoff/wickham_rtu_eco_rebuilt

The results are listed below. Every check that ran passed.

=============================  ==========  ==========
Figure                         ECO slice   ECO top
=============================  ==========  ==========
cells added plus moved         189         10
cells resized                  7           0
cells removed                  100         5
sign-off setup slack (ps)      +16.0       +40.6
sign-off hold slack (ps)       +12.7       +2.6
frozen, placement, goals       pass        pass
equiv, rtl                     pass        not run
bench                          not run     pass, 16 runs
rebuilt (pin order)            pass        pass
=============================  ==========  ==========

With the base top's record hold mended in the slice, the top's ECO
placed five delay cells beside the five cells of its patched cone. The
scan chains of the ECO slice hold 1,671, 1,684, 1,670 and 1,670
flip-flops, and the shift passes through each. Not run for revision 2:
the whole sign-off of either level (DRC, LVS, drop, gate simulation,
coverage, mutants and the rest), the top's equivalence and RTL checks,
and the own checks other than scan shift.

1.2 Base before the record margin
---------------------------------

The results of the sign-off runs are listed below.

===========================  ==========  ==========================================
Run                          Check       Result
===========================  ==========  ==========================================
base top, slack              slack       FAIL, hold -4.4 ps on 104 endpoints
ECO slice                    frozen      PASS, 5 of 5
ECO slice                    placement   PASS, 4 of 4
ECO slice                    goals       PASS, 2 of 2
ECO slice                    slack       PASS, 36 of 36
ECO slice                    equiv       PASS, 6 of 6
ECO slice                    rtl         PASS, 7 of 7
ECO top                      frozen      PASS, 4 of 4
ECO top                      placement   PASS, 4 of 4
ECO top                      bench       PASS, 16 of 16
ECO top                      slack       FAIL, hold -1.7 ps on 146 endpoints
ECO top                      goals       PASS, 4 of 4
===========================  ==========  ==========================================

The figures of the two ECO levels are given below. Flow slack is the
ECO stage's own extraction with both corners in one session.

=============================  ==========  ==========  ==========
Figure                         base top    ECO slice   ECO top
=============================  ==========  ==========  ==========
cells added                                189         114
cells moved                                3           0
cells resized                              9           0
cells removed                              100         5
flow setup slack (ps)                      +7.0        +27.1
flow hold slack (ps)                       +12.5       -4.5
sign-off setup slack (ps)      +36.3       +29.6       +26.9
sign-off hold slack (ps)       -4.4        +12.5       -1.7
hold endpoints missed          104         0           146
=============================  ==========  ==========  ==========

Of the top's 114 added cells, 5 are the patched cone of
``u_top_regs.access_read_data[8]`` and ``[9]`` and 109 are hold delay
cells (``BUFx2_ASAP7_75t_R``) before record pins of the slices.

1.3 Earlier bases
-----------------

The ECO was first run on the base of the morning, and again on the
base rebuilt with the slice's SRAM leaf buffers, the record inputs'
extra hold margin and the derated views. Those runs are compared below.

=============================  ==========  ==========  ==========  ==========
Figure                         first run   slice       slice       top
                               old base    old base    second      second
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

2 Top hold
==========

On the final base, ``make eco-top`` stopped after the patch route:

::

  worst slack min -9.6
  tns min -7333.5
  [ERROR FLW-0309] 1000 hold endpoints, more than 20

Every failing endpoint was a record pin into a slice, such as
``rec3_data[759]`` into ``u_slice3/rec_data[759]``. The ECO slice was
not the cause. The unmodified base top, read the same way with the base
slice's views, gave the same -9.6 ps.

A record's minimum input delay counts from the register nearest the
mean clock arrival, which the constraints pick when they are read. The
ECO stage read them before any parasitics, so the register was picked
on clock arrivals without wires, and after extraction its clock came
3.3 ps early (``u_trace_fifo.gen_entry[2].word[113]`` at 287.1 ps,
fast corner). The stage now reads the constraints again after each
extraction, which gave -6.3 ps on 882 endpoints.

The rest of the gap lay in the parasitics. On the same base top the
router's extraction reads the record pins about 2 ps worse than the
extraction of sign-off, and with sign-off's parasitics the ECO session
read -4.4 ps on 108 endpoints. Sign-off itself failed the base top:

::

  FAIL  slack        34 of 36 items passed, 301 s
          fail hold/func/FF: -0.004364 ns (at least 0), rec3_data[759] to u_slice3/rec_data[759]; 104 of 23590 endpoints miss, by 0.08296 ns in all

The base top therefore misses hold on its own, and no handful of cells
can mend it. The top's ECO stage now picks its hold pins on the base
top's sign-off parasitics (``ECO_HOLD_SPEF``, read for both corners,
since the reference register is picked on both) and may place up to 120
delay cells, each on a pin with more than 45 ps of setup slack. With
the slow corner left on the router's extraction, 247 pins had missed.

The first ECO top placed 115 cells, and sign-off still failed it, on
other pins:

::

  FAIL  slack        34 of 36 items passed, 308 s
          fail hold/func/FF: -0.001007 ns (at least 0), rec3_data[500] to u_slice3/rec_data[500]; 153 of 23590 endpoints miss, by 0.06583 ns in all

None of the 115 mended pins missed. The reference register had moved
from ``u_funnel_control.write_data[228]`` to
``u_trace_fifo.gen_entry[7].word[249]``. The midpoints of their early
and late arrivals differ by 0.15 ps, but the early clock of the new one
comes 1.0 ps sooner (297.8 ps against 298.8 ps). The record pins have
no margin for such a move. On the base top 253 of them lie within 1 ps
of a miss and 514 within 2 ps, more than the ECO's budget of 250 cells,
so a delay cell before each pin cannot close the top. The record hold
into the slices has to be mended in the base top.

The top was run again over the corrected ECO slice of section 3, and
placed 109 delay cells. Sign-off failed it in the same way, with the
same reference register as the first ECO top:

::

  FAIL  slack        34 of 36 items passed, 320 s
          fail hold/func/FF: -0.001747 ns (at least 0), rec3_data[522] to u_slice3/rec_data[522]; 146 of 23590 endpoints miss, by 0.0687 ns in all

3 Equivalence of the read data
==============================

The first sign-off of the ECO slice on the final base failed the
equivalence and RTL checks on ten registers:

::

  FAIL  equiv        5 of 6 items passed, 240 s
          fail registers: 10 of 6695 registers' next states differ from the synthesised netlist: u_regs.reg_rdata[0], u_regs.reg_rdata[1], u_regs.reg_rdata[2], u_regs.reg_rdata[31], u_regs.reg_rdata[3] and 5 more

A random simulation of the ECO netlist against the new one traced the
fault to a copied AND5 that read the layout net ``_07564_``. The cone
patch takes a layout net for the base net of the same driver. In the
synthesized base, cell ``_34647_`` inverts the QN of
``u_regs.request_addr[2]`` onto ``_07564_``. In the routed base, timing
repair had put an inverter (``rebuffer1660``) ahead of ``_34647_`` and
restructured its loads, so ``_07564_`` carries the complement there.
The patch now simulates the layout too and reuses a layout net only
where its values agree with those of the base net. It copies 173 gates
(2 more) and reuses 63 nets, and the slice passes equivalence and the
RTL comparison again.

On the second base the same registers had failed for another reason:
nets were paired by value alone, and the new read term is true in too
few random patterns to differ from the old constant. Nets have been
paired by value and support since then, with a SAT proof where the
values agree and the supports differ.

4 Scan chains
=============

The new flops join the chain of the nearest base flop. On the final
base 14 of them follow ``u_drain.range_first[2]`` in chain 1, and one
follows ``u_regs.g_cmp[1].g_word[0].u_word.value[4]`` in chain 0. The
scan shift of the ECO slice's netlist passes on the following chains.

==========  ==========  ==========
Chain       Flops       Predicted
==========  ==========  ==========
0           1,671       1,674
1           1,684       1,674
2           1,670       1,674
3           1,670       1,673
==========  ==========  ==========

5 Bench
=======

The patch carries the model and testbench of revision 2 beside the RTL.
The patched design description gives the bench RTU_REVISION = 2 and
the run ``+test=center``. The top's bench already has twelve runs, the
most that sign-off takes, so its second random seed runs as an extra
bench with the same define. The top's bench check passed on the final
base.

6 Hand-off
==========

``make handoff REVISION=eco`` takes both levels from ``build/eco`` and
from the ECO sign-off runs named in section 1, and writes 14 files a
level into ``build/handoff/eco``. It runs no flow stage. Before the
hand-off the pin-order check of the ECO slice failed for want of the
built file. After it, both ECO configurations fail the check:

::

  FAIL  rebuilt      0 of 1 items passed, 0 s
          fail handoff/rtu_slice.pins: differs from build/handoff/eco/rtu_slice/rtu_slice.pins

The ECO keeps the pins. The committed pin orders were then written
again from the release base, and the check passes at both ECO levels
(section 1.1).

6.1 Whole runs of revision 2
----------------------------

``signoff run signoff/rtu_slice_eco.toml -j 6`` on the release base's
ECO slice first passed 30 checks (DRC, LVS, drop, gate simulation,
coverage, mutants, frozen, equivalence and the timing checks among
them) and failed only ``record``:

::

  error run: runs/signoff.csv has no row for rtu_slice_eco: run once with --record, and commit it
  SIGNOFF FAIL rtu_slice_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

Both ECO configurations were then run whole with ``--record``, the top
first, on the same databases, built at b70ddcd. The commits up to
f4fc3fa change only the make files and the revision-2 bench, so no
stage was run again:

::

  signoff run signoff/wickham_rtu_eco.toml --record -j 8 --out build/signoff/wickham_rtu_eco
  make eco-tree
  signoff run signoff/rtu_slice_eco.toml --record -j 8 --out build/signoff/rtu_slice_eco

Their figures are committed in ``runs/signoff.csv`` (7f6ce6d). The
verdicts are listed below.

::

  SIGNOFF FAIL wickham_rtu_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record
  SIGNOFF PASS rtu_slice_eco: 30 passed; not applicable: antenna, levels, faults, record

The top's ``levels`` check read the ECO slice's report of the run
above, which had failed on ``record``
(``fail rtu_slice: build/signoff/rtu_slice_eco/report.json says FAIL``);
the slice's own run passed 23 minutes later. Every other check of the
top passed, among them DRC, LVS, drop, gate simulation, equivalence,
RTL, frozen and goals. The top ran 99 minutes (its timing audit of
both modes at the slow corner), the slice 23. A release may not record
its figures (``signoff run --release --record`` stops with "CI and
releases compare figures with the record; write it in a run of your
own"), so these runs precede the release run.

=============================  ==========  ==========
Figure                         ECO slice   ECO top
=============================  ==========  ==========
setup slack, slow (ps)         +16.0       +40.6
hold slack, fast (ps)          +12.7       +2.6
static drop VDD / VSS          0.54% /     1.82% /
                               0.40%       1.93%
power (mW)                     69.5        567.3
placed cells                   46,112      28,712 own
mutants caught                 27 of 30    29 of 30
lines / branches covered       99.9% /     99.7% /
                               98.2%       98.5%
cells added + moved            189         10
cells resized / removed        7 / 100     0 / 5
=============================  ==========  ==========

6.2 Mutants of revision 2
-------------------------

The slice's draw leaves mutants 2, 14 and 24, the changes of the base's
mutants of the same numbers in modules that the patch does not touch
(tb/README.rst, section 6). The top's draw left 22, 108 and 110. Run
with the configuration's extra bench left out, as at a release
(``signoff run`` of a scratch copy without ``[[extra_bench]]``,
``--only coverage,mutants``), coverage and mutants passed with the same
three survivors, so the extra bench decides none of them. Mutant 110
clears ``enter_hold`` of slice 1 in every cycle. The bench's
table_enter case had run on slice 6 alone. It now runs on all eight
slices side by side (17b0fc1), and the sign-off bench rebuilt with it
fails on mutant 110 and passes on the unmutated netlist:

::

  BENCH FAIL: [9642792] center table_enter: slice 1 block 17 header gives sync valid 0 offset 0, the side table holds 1 at 14

The top's whole run of section 6.1 used the bench before this change;
the slice's used the new one.

7 Open
======

The release run of commit 7f6ce6d rebuilt revision 2 bit for bit and
signed off both of its levels with the release bars, its figures
matching these records (runs/release_1_0.rst). What stays open is
listed below.

* The router leaves 327 spacing markers on the M8 and M9 supply straps
  of the top, as it does on the base top, where DRC passes.
* The second random seed of the top's bench runs only in coverage and
  mutants, which count extra benches, and not in the bench check; at a
  release it counts for neither.
* Mutant 22 of the top and mutant 24 of the slice rest on arguments
  by hand (tb/README.rst, section 6).
