.. ==========================================================================
.. 054_signoff_checks.rst : the two own checks that failed in release 5.0
.. ==========================================================================

=============================================================
054 Hold-repair cells and the timing model of pix_ready
=============================================================

1 Method
========

Release 5.0 (run 053) signed off all six configurations, but two of the
project's own checks failed, so ``make signoff`` ended with an error: the
hold-repair cell check of the 46% layout and the views check of the
compact layout. This run finds the cause of each and tries the mend.

The sources of commit ``a72fc17`` (the release 5.0 sources with its
records) were built in a new folder with ``build/`` a link to a new, empty
folder: synthesis, then ``make OUTLINE=NAME eco views`` for the three
outlines. The synthesized netlist has the hash that ``mk/released.mk``
pins. ``signoff run`` of ``orw_engine_90`` and ``orw_engine_compact``
passed with 30 checks each, and both own checks failed on them as in
run 053, with the same figures:

.. code-block:: text

   THROUGH input9170 0.829 pix_ready -> u_walker.beat_row[5]$_DFFE_PP0P_/D
   THROUGH input9170 0.842 pix_ready -> u_walker.beat_row[6]$_DFFE_PP0P_/D
   WINDOW func/ss_100C_1v60 worst 0.408 limit 0.908 endpoints 382 paths 1861 through_hold_cells 2
   FAIL  model/ss_100C_1v60/hold/pix_ready  model 1.1491, flat 1.2099, -0.0608 ns
   FAIL  model/tt_025C_1v80/hold/pix_ready  model 0.8014, flat 0.8279, -0.0265 ns

The probes below ran the router on the saved databases of the stages, with
the flow's own procedures, in a scratch folder; they changed no committed
file.

2 Timing model of pix_ready
===========================

The model of the compact layout at ss_100C_1v60 gives the hold arc of
``pix_ready`` for a falling input a constraint of 2.93248 ns at zero
transition on the input and the clock port, the first entry of its table.
The router's own timing of the same database, SPEF and constraints, with
the input delay at zero, finds the worst hold path from a falling
``pix_ready`` into ``u_out.beats_held[3]``, whose constraint counts to
2.86728 ns: the model is 65.2 ps high. The rising arc (2.81803 ns) and the
setup arcs of ``pix_ready``, ``fill_valid``, ``treq_ready`` and
``trk_in_valid`` equal the router's timing to 0.01 ps, so the model writer
errs on that one table. Flat timing of the hand-off netlist and SPEF in
the sign-off's timer reads the same path at +1.2099 ns, the router at the
model's zero transitions at +1.1648 ns; the model read +1.1491 ns.

The views stage now times each input's worst setup and hold path for each
data edge and capture clock in the same session, and shifts a table whose
first entry differs from that by more than 1 ps (commit ``5d8d84a``). On
the compact layout of release 5.0 it compared 984 tables at each corner
and shifted the falling hold table of ``pix_ready`` alone, by -65.20 ps at
ss_100C_1v60, -43.64 ps at tt_025C_1v80 and -14.24 ps at ff_n40C_1v95.
``make OUTLINE=compact check-views`` against the 80 MHz sign-off then
passed all 256 items; the hold of ``pix_ready`` read model +1.2143 ns
against flat +1.2099 ns at ss, and +0.8303 against +0.8279 ns at tt. The
check was not run against the 90 MHz sign-off of that layout.

3 Hold-repair cells of the 46% layout
=====================================

The port buffer of ``pix_ready``, ``input9170``, was a ``buf_6`` after the
clock tree and a ``clkbuf_4`` after global route. The groute stage was run
again from the saved clock-tree database with probes around its repairs,
and repeated the stage's result (353 cells added, 101 resized). The worst
setup slack through ``input9170`` on estimated global-route wires was:

=============================== ============ ==============================
Point of the stage              Master       Setup slack at ss, 90 MHz (ns)
=============================== ============ ==============================
Before setup repair             buf_6        +1.075
Before hold repair              buf_6        +1.086
After hold repair               clkbuf_4     +1.001
Sign-off (run 053)              clkbuf_4     +0.829
=============================== ============ ==============================

Hold repair keeps off paths with less setup slack than its guard, 1.0 ns,
and it kept to that on the estimated wires, which read 0.26 ns more slack
here than the sign-off. Over the 385 endpoints that the 90 MHz sign-off
puts within 0.5 ns of its worst slack (+0.408 ns, so up to +0.908 ns),
global route after hold repair read from 0.21 ns less to 0.25 ns more
slack than the sign-off (median 0.06 ns less), and up to +1.115 ns
(``u_tiles.u_fill.queue_parity[1]``). A guard of 1.0 ns therefore lets
hold repair reach paths that end in the window.

The guard was raised to 1.25 ns, above +1.115 ns, and the 46% layout was
built again from the floorplan in a scratch folder:

=================================== ============== ==============
Figure                              Guard 1.0 ns   Guard 1.25 ns
=================================== ============== ==============
Hold repair at the clock tree,      93, 59         93, 59
cells added and resized
Hold repair at global route, cells  353, 101       406, 30
added and resized
``input9170`` as routed             clkbuf_4       buf_6
Worst setup at 90 MHz, ss (ns)      +0.408         +0.446
Worst hold at ff_n40C_1v95 (ns)     +0.058         +0.058
Paths in the window, endpoints      1,861, 382     2,343, 426
Paths through a hold-repair cell    2              0
=================================== ============== ==============

The sign-off figures of the second column come from its ``orw_engine_90``
run, which was stopped after eight checks had passed (design, size,
structure, crossings, placement, antenna, equivalence and LVS) and its
timing had written the slack tables of every corner, before the timing
check's verdict; ``make report-hold-cells`` ran on its netlist and SPEF
and passed. The guard is committed in ``c8038bb`` for every outline, and run
055 builds the three layouts with it and signs off the 46% layout.
