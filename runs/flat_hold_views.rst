.. ------------------------------------------------------------------
.. flat_hold_views.rst
.. Flat hold and the slice views' derates
.. ------------------------------------------------------------------

=====================================
Flat hold and the slice timing views
=====================================

1 Cause
=======

Flat timing missed hold by 0.1 ps at the fast corner on
``rec5_data[796]`` into ``u_slice5``, where the top on the slices'
views had read the same path with 30.8 ps to spare (runs
top_signoff_review and checks). After the slice's tree was mended (run
slice_clock_sram) the worst record bit, ``rec0_data[804]`` into
``u_slice0/u_front.g_s0_lane[3].record[30]``, read 13.8 ps on the views
and 1.7 ps flat. Its parts, at the fast corner, are listed below.

==================================  ==========  ==========
Part of the path                    Views       Flat
==================================  ==========  ==========
reference register (launch)         305.2 ps    309.5 ps
slice clock pin                     223.7 ps    223.2 ps
hold requirement behind the pin     96.9 ps     109.7 ps
slack                               13.8 ps     1.7 ps
==================================  ==========  ==========

Flat, the requirement is the slice's clock path to the gated lane
register (138.5 ps, late derate), less the input buffer inside the
slice (34.7 ps, early derate), plus the register's 6.0 ps of hold. The
view's hold arc holds the same paths without derates, because the views
were written from the slice SDC with its derates taken out, on the
reasoning that the top derates every arc of a view. The top's 5% apply
to delay arcs only, not to setup and hold arcs, so the slice's own
on-chip variation was lost from every input check: 12.8 ps here, and
22 ps of setup on ``rec3_data[762]``.

2 Fix
=====

The views are now written from the flow SDC with its derates, only the
driving cells taken out (``tools/flow.mk``, ``scripts/write_views.tcl``).
On the same top layout the worst record hold then read -0.3 ps on the
views against 2.7 ps flat, and the worst record setup 8.4 ps against
9.7 ps, so the views are now a few picoseconds pessimistic. The delay
arcs of the slice's outputs now take the slice's derate and then the
top's, which is pessimistic by about 5% of their length.

The top's repair, given the accurate views, put 5,715 hold buffers on
the record bits (34,440 instances, against a ceiling of 30,000 cells of
its own) and missed setup by 3.6 ps on ``rec1_data[502]``, since a
buffer on a whole bit also delays the slice's address logic behind it.
The hold of the record bits belongs to the slice: its gated lane
registers lie late, and the top's port registers, whose mean arrival
the budgets count from, lie earlier than the slices' registers. The
slice's clock-tree stage now repairs its record inputs with 15 ps more
hold, on the branches into the lane registers alone, and reads its
constraints again. That took 6,211 hold buffers in the slice at the
tree stage, about 1,200 more, and left the top 1,778 and 29,980
instances.

Once the slice's M5 straps were doubled (run slice_grid), the top on
the new views missed hold by 4.4 ps on 104 record bits into the slices
at the fast corner, after its repair on global routes for setup. The
slice's margin on its record inputs was raised to 25 ps: 6,999 hold
buffers at its tree stage, and 82 in the top. The top's own 20 ps margin on the record ports of four
slices, which only stood in for the missing derates, was removed.

3 Results
=========

The figures below come from the slice and top rebuilt with both fixes
and timed by ``signoff run --only parasitics,slack`` (slice_try3,
top_try3) and by ``make check-flat-timing`` on those runs.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
flat setup, slow corner         +22.1 ps            +3.7 ps
flat hold, fast corner          -0.1 ps             +8.7 ps
flat skew, slow / fast          100.7 / n/a ps      65.8 / 51.2 ps
flat insertion, slow / fast     550.1 / n/a ps      489.9 / 338.1 ps
slice setup / hold              +30.7 / +8.4 ps     +20.1 / +9.8 ps
==============================  ==================  ==================

The flat setup figure is the slice's address logic behind
``rec3_data[758]``, which the record budget split of the specification's
port budgets leaves 3.7 ps. The flat hold figure is now a path inside
the top's funnel. The release run's figures are in checks.rst.

4 Not checked
=============

The views' pessimism on the slice's output arcs was not measured arc
by arc. The reference registers of the port budgets were compared on
the path above only.
