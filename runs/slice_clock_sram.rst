.. ------------------------------------------------------------------
.. slice_clock_sram.rst
.. Slice clock tree: SRAM clock pins on their own leaves
.. ------------------------------------------------------------------

====================================
Slice clock tree: SRAM leaf buffers
====================================

1 Cause
=======

Flat timing of the top read 100.7 ps of clock skew at the slow corner
against its 100 ps limit, 68.7 ps of it inside a slice (runs
top_signoff_review and checks). The slice alone, timed at the slow
corner on its sign-off netlist and parasitics without derates, showed
the same spread: 172.9 to 254.1 ps from ``clk_trace`` to its
registers. The 25 latest registers hang on one leaf,
``clkbuf_leaf_68_clk_trace``, behind ``clkbuf_4_6__f_clk_trace``, a
BUFx6f that drove 61.6 fF with a slew of 123 ps:

::

     4   61.64  122.91   41.60 1060.61 ^ clkbuf_4_6__f_clk_trace/Y (BUFx6f_ASAP7_75t_SL)
                153.76   32.50 1093.11 ^ clkbuf_leaf_68_clk_trace/A (BUFx6f_ASAP7_75t_SL)
    25   12.52   31.78   33.75 1126.86 ^ clkbuf_leaf_68_clk_trace/Y (BUFx6f_ASAP7_75t_SL)

After the tree was built, ``cts.tcl`` hung each SRAM's clock pin on the
net that feeds the leaf nearest to it. The two SRAMs of pair 3 went on
``clknet_4_6__f_clk_trace`` 19.5 and 11.3 um from that leaf, and each
SRAM clock pin is 25 fF in its Liberty view. Every leaf behind the four
feeds that took SRAMs (``clkbuf_4_3``, ``4_5``, ``4_6`` and
``leaf_8``) came out 210 to 254 ps deep, against 185 to 205 ps for the
rest of the tree.

2 Fix
=====

Each SRAM now gets a leaf buffer of its own (``BUFx12f_ASAP7_75t_SL``,
``CTS_SRAM_BUFFER``), placed just west of its clock pin and fed from
the same net as before, so the feed sees one buffer input instead of
the SRAM pin and its wire. The SRAM is still clocked with the
registers, one leaf below the feed. Only ``make DESIGN=rtu_slice cts``
and the stages after it ran again.

3 Results
=========

The slice's tree at the slow corner (sign-off parasitics, no derates)
and the flat figures before and after the change are listed below.
The first flat column is from runs top_signoff_review and checks, the
second from the slice and top rebuilt with this change and the views
of run flat_hold_views still without derates.

====================================  ===============  ===============
Figure                                Before           After
====================================  ===============  ===============
slice tree, slow corner               172.9 to 254.1   173.6 to 208.9
slice tree skew                       81.2 ps          35.3 ps
flat skew, slow corner                100.7 ps         55.1 ps
flat skew, fast corner                n/a              39.8 ps
flat insertion delay, slow corner     550.1 ps         500.9 ps
====================================  ===============  ===============

The earliest registers are still the chunk's timestamp registers behind
``u_stamp_gate`` (174 ps), and the latest the comparator words behind
their gates (209 ps). The release run's figures are in checks.rst.

4 Not checked
=============

The SRAMs' clock arrival against their write data was not studied
apart from sign-off's hold figures, which pass.
