.. ------------------------------------------------------------------
.. handoff_base.rst
.. Hand-off files of the base revision
.. ------------------------------------------------------------------

=======================
Hand-off, base revision
=======================

1 Runs
======

The top had no views of its own. With the view settings of commit
abcb071, ``make DESIGN=wickham_rtu abstract`` wrote its LEF and its
slow, typical and fast Liberty from the final database of run
top_signoff_review, with only the view stage run on that database
(``NUM_CORES=4``). The three sessions took about a minute. The slice's
views are those of its final flow (run slice_signoff_review).

``make handoff`` then copied and wrote 14 files for each level into
``build/handoff/base``, reading the flow and sign-off runs of commits
2b8dfb7 (slice) and 07f7c64 (top), with the top's views from the run
above. Both pin orders came out equal to the committed ones.

2 Results
=========

The top's views were written with propagated clocks on the final
parasitics. The log lines for ``clk_trace`` in the slow session are::

  263.96         network latency u_slice0/clk_trace
          509.21 network latency u_trace_fifo.gen_entry[6].word[38]$_DFF_P_/CLK

The ``rebuilt`` check on its own, against the committed pin order,
gave the results below.

=====================================================  =================
Run                                                    Result
=====================================================  =================
slice, committed pin order                             pass
top, committed pin order                               pass
slice, built pin order with one pin moved to M5        fail
=====================================================  =================

The failing case printed::

  fail handoff/rtu_slice.pins: differs from build/handoff/base/rtu_slice/rtu_slice.pins

3 Not checked
=============

The top's views were not compared with flat timing or with the top's
sign-off figures. The three SPEF files of each level are identical,
because the sign-off runs extracted one set of parasitics for all
corners. No whole sign-off run has read the new ``rebuilt`` entries.
