.. ------------------------------------------------------------------
.. slice_views.rst
.. Slice abstract and timing views for the top
.. ------------------------------------------------------------------

=====================
Slice abstract views
=====================

1 Runs
======

``make DESIGN=rtu_slice abstract-placed`` writes the views of the placed
slice to ``build/flow/rtu_slice/views_placed``, and ``make
DESIGN=rtu_slice abstract`` those of the final slice to
``build/flow/rtu_slice/views``. Both run ``scripts/write_views.tcl``
once for each corner (slow, fast, typical), with only that corner's
Liberty loaded, and write the LEF in the slow session. The top takes
the final views once they exist, and otherwise the placed ones
(``SLICE_VIEW_STAGE = final`` or ``placed``).

The views are written from the flow SDC with its ``set_timing_derate``
and ``set_driving_cell`` lines taken out, because the top derates the
view's arcs with its own 5% and a driving cell on the clock port goes
into every arc. The SRAMs keep the part of their 10% derate that the
top's 5% leaves out (1.10 / 1.05 late, 0.90 / 0.95 early). The LEF
declares ``SYMMETRY X``, which the mirrored south row needs.

The placed slice has no clock tree, so its views take an ideal clock
with the slice's 200 ps share of insertion delay and a 40 ps slew.
The final views are timed with propagated clocks on the extracted
parasitics (``6_final.spef``).

2 Results
=========

Some arcs of the two sets are listed below (first index of each
table, times in ps).

==============================  ==============  ==============
Arc                             Placed views    Final views
==============================  ==============  ==============
``halt_req`` from clock, slow   401             365
``halt_req`` from clock, fast   314             215
``rec_data[0]`` setup, slow     -157            -38
clock tree path, slow           200 (set)       155 to 258
``clk_trace`` pin capacitance   1,278 fF        2.7 fF
==============================  ==============  ==============

3 Weaknesses
============

The placed views carry the whole unbuffered clock net as the clock
pin's load (1,278 fF) and a minimum pulse width of 1.8 ns, which the
top's clock-tree stage must not see. They serve the top's synthesis,
floorplan and placement only. The effect of leaving the derates out
was not compared arc by arc against a view written with them.
