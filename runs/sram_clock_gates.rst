.. ------------------------------------------------------------------
.. sram_clock_gates.rst
.. Release 1.1: SRAM clock gates at the slice
.. ------------------------------------------------------------------

===========================
SRAM clock gates, the slice
===========================

1 Change
========

Each ring SRAM's clock now passes a clock gate of its own in the SRAM
wrapper, enabled by the SRAM's access (specification, section 13.1).
In release 1.0 the SRAM's view charged its 1.345 pJ a clock edge in
every cycle, 3.03 mW an SRAM. The clock tree script takes the eight
gates off ``clk_trace`` while the tree is built, then feeds each from an
ungated net one level above the leaves' feed buffer nearest its SRAM
and gives it a BUFx12f leaf buffer beside the clock pin
(``flow/rtu_slice/cts.tcl``). Before hold repair it prints each SRAM's
clock arrival against the registers that launch into it and stops
outside 20 ps (``scripts/sram_clock_arrival.tcl``).

The runs compared here are the base slice of release 1.0, rebuilt from
commit 2a3afc9 with the recorded settings (its sign-off run read the
same figures as the release run: 69.42 mW, setup +16.6 ps, hold
+14.4 ps), and the base slice of this change, signed off in the whole
run with ``--record`` of commit 19f093a (run release_1_1_record).

2 Clock arrival at the SRAMs
============================

The offsets of the SRAM clocks from the mean arrival at their 87
launching registers each are listed below. The release 1.0 figures were
read by the same script from its tree stage's database, after hold
repair, which adds no cell to the clock.

=========================  =====================  =====================
Corner                     Release 1.0            Release 1.1
=========================  =====================  =====================
slow, before hold repair                          +0.7 to +11.6 ps
slow, after hold repair    -2.1 to +4.1 ps        +1.1 to +11.7 ps
fast, before hold repair                          -2.4 to +3.4 ps
fast, after hold repair    -5.2 to +3.2 ps        -2.0 to +3.8 ps
=========================  =====================  =====================

At the fast corner, where SRAM input hold is judged, the gated SRAMs
arrive as the ungated ones did. At the slow corner the pairs 0 and 2
arrive 8 to 12 ps after their registers. On the early path to pair 2's
SRAM B, the LVT gate takes 37.2 ps and the SLVT leaf buffer 28.2 ps,
where a register of the same column has a feed buffer of 19.4 ps and a
leaf of 23.6 ps (slow corner, the run's parasitics). That delay helps
the setup of the SRAM inputs and costs the read data, which has over
450 ps to spare (below), so the tree was left as built.

3 Timing at the SRAMs
=====================

The slacks at the SRAMs and at the gates are listed below. The
endpoint figures are those of the sign-off runs (per-endpoint table of
the timing check). The read-data figure was read from both databases
with the runs' slow-corner parasitics in a session of its own.

====================================================  ==============  ==============
Figure                                                Release 1.0     Release 1.1
====================================================  ==============  ==============
slice setup, slow corner                              +16.6 ps        +16.4 ps
slice hold, fast corner                               +14.4 ps        +10.0 ps
setup at SRAM inputs, slow corner                     +262.5 ps       +197.9 ps
setup from SRAM read data, slow corner                +457.5 ps       +460.7 ps
hold at SRAM inputs, fast corner                      +18.8 ps        +10.6 ps
gate enable setup, slow corner                                        +182.4 ps
gate enable hold, fast corner                                         +117.3 ps
hold buffers in the routed slice                      7,428           7,482
====================================================  ==============  ==============

The slice's worst hold path is no SRAM path but the chunk stage's
``chunk_offset`` register (+10.0 ps). The worst SRAM input hold is a
write-data bit into pair 3 (+10.6 ps). The SRAM input setup fell by 65
ps because ``write_line[8]``, which selects the address and now also
enables the gates, drives more load. The hold repair took 54 more
buffers than in release 1.0.

4 Power
=======

The slice's power in the workload, as the sign-off runs report it, is
listed below. The macro figure holds the 2 mW an SRAM that the drop
analysis adds.

==================  ==============  ==============
Group               Release 1.0     Release 1.1
==================  ==============  ==============
macro               41.28 mW        28.38 mW
clock               4.56 mW         4.65 mW
sequential          12.73 mW        12.80 mW
combinational       10.86 mW        10.53 mW
leakage             1.10 mW         1.08 mW
total               69.42 mW        56.36 mW
==================  ==============  ==============

Each SRAM's power from ``power/instances.tsv`` is listed below
(``scripts/power_breakdown.py``). Its leakage is 0.129 mW in both.
The internal power of a gated SRAM is 55.4% (half A) and 38.3% (half
B) of the ungated 3.029 mW, the access rates of the workload.

=======================  ==============  ==============
SRAM                     Release 1.0     Release 1.1
=======================  ==============  ==============
pair 0 to 3, half A      3.161 mW        1.808 mW
pair 0 to 3, half B      3.159 mW        1.288 mW
=======================  ==============  ==============

The slice meets its goal of 57.5 mW with 1.14 mW to spare, and the
expected 56.5 mW of the specification came within 0.2 mW. Its static
drop fell from 0.54% to 0.29%.

5 Check of the wrapper
======================

``rtu_sram`` checks in simulation that its SRAM sees a clock edge in
exactly the cycles of its access, from the fourth cycle of reset on, as
the ring's own checks do. The check was seen to fail on a bad input:
with ``tests/cases/sram_gate_open.patch``, which holds the gate open,
every one of the 11 bench runs that the slice's sign-off starts failed
on it (``signoff run signoff/rtu_slice.toml --only design,bench`` on a
patched copy of commit e13face, run gate_open), for example:

::

  fail run/test=fifo: %Error: rtu_sram.sv:73: Assertion failed in
    wickham_rtu_tb.dut.u_slice0.u_ring.g_pair[0].u_sram_a:
    rtu_sram: 1 clock edges in a cycle with access 0

The unpatched RTL passed all 14 bench items (run t_bench) and all 22
gate-level runs of the slice (run release_1_1_record). A first form of
the check, which started at time 0, failed all 24 gate-level runs of
the top, whose netlist starts from a random state; it now waits for
reset like the ring's checks.

6 Before routing
================

The stages of the base before detailed routing read the figures below
(the flow's logs of the build of run release_1_1_record, timed with the
flow's own extraction and the constraints' derates). The tree stage
stops if an SRAM clock lands outside 20 ps of its launching registers,
which it did not, and detailed routing starts from the global route's
database.

==============================  ======================  ======================
Stage                           Slice                   Top
==============================  ======================  ======================
placement, setup                +38.8 ps
clock tree, setup / hold        +21.6 / +16.0 ps        +27.8 / +10.1 ps
global route, setup / hold      +16.6 / +16.0 ps        +13.1 / +5.0 ps
hold buffers, tree and route    7,482 (1.0: 7,428)      168 (1.0: 92)
==============================  ======================  ======================

The top took 76 more hold buffers than in release 1.0 (162 at the tree
stage and 6 at global route); which paths they mend was not studied.

7 Not checked
==============

Every figure through an SRAM rests on its typical-only view and is an
estimate. The view charges no power on the SRAM's data and address
pins in these runs, so the input-pin term that the review raised (up
to about 3 mW a slice) does not appear in either release's figures.
