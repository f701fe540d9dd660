.. ------------------------------------------------------------------
.. eco_revision2.rst
.. Revision 2 as an ECO on both routed levels
.. ------------------------------------------------------------------

==============================
Revision 2 ECO, first runs
==============================

1 Runs
======

``make eco-slice`` and ``make eco-top`` on the routed base of both
levels, then ``signoff run signoff/rtu_slice_eco.toml --only
frozen,goals,slack,equiv -j 4 --out build/signoff/eco_slice_try`` and
``make check-scan-shift`` on the ECO slice's netlist. Timing figures
are the flow's extraction, both corners in one session.

The table below compares the runs.

=========================  ==========  ==========  ==========
Figure                     first run   slice       top
=========================  ==========  ==========  ==========
cells added                253         213         5
cells moved                0           2           0
cells resized              0           14          0
cells removed              164         122         5
setup slack (ps)           -181.8      +9.7        +6.7
hold slack (ps)            +14.4       +11.9       -0.5
=========================  ==========  ==========  ==========

2 Cause and fix
===============

The first run copied every changed cone and left the new flops where
their connections pulled them. The path from capture_line to
enter_hold missed by 181.8 ps and 253 cells were added. Moving the
loads of base nets to their new counterparts, and placing the new
flops among their own module's flops, brought the slice to 213 added
cells. One repair round on the extracted layout then met setup. Hold
repair with the base's 16 ps margin inserted 999 buffers on untouched
base endpoints, so it runs without margin. At the top it inserted
2,141 buffers for two endpoints of 0.6 ps, and the top runs without
a repair round.

The first stitching forked the chain at write_data[3], because the
way to the next scan input passes repeaters. The scan shift now
passes on chains of 1,685, 1,670, 1,670 and 1,670 flops, against the
1,674, 1,674, 1,674 and 1,673 of the specification, since all new
flops lie in the band of chain 0.

3 Open
======

Sign-off's equivalence check fails on reg_rdata[0] to [8]:

::

  FAIL  equiv        5 of 6 items passed, 228 s
          fail registers: 9 of 6695 registers' next states differ from the synthesised netlist

Random simulation of the ECO netlist against the new netlist finds no
difference on these inputs, so the moves of the read multiplexer's
nets are suspect. The slack, goals and the top's sign-off were not run.
