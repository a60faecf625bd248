.. ==========================================================================
.. 053_release_5_0.rst : make signoff and signoff run --release of release 5.0
.. ==========================================================================

=============================================================
053 Release 5.0: make signoff and signoff run --release
=============================================================

1 Method
========

The sources of commit ``9cbcb94`` were cloned into a new folder with
``build/`` a link to a new, empty folder, and ``make signoff THREADS=8
SIGNOFF_OUTLINES="wide standard compact"`` ran there from 07:06 to 08:29,
83 minutes. It built the three layouts, signed off the six configurations
two at a time at -j 3, and ran the project's own checks of each outline.
The synthesized netlist of the released build and the routed DEFs of all
three layouts equal those of run 052 byte for byte, and every figure that
the six sign-off runs printed equals run 052's.

Then ``signoff run signoff/NAME.toml --release -j 3 --out
build/release/NAME`` ran in the same folder, two at a time.

2 Verdicts of make signoff
==========================

The last line of each sign-off log is quoted below
(``build/signoff_logs/NAME.log``).

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_wide_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each run's figures with ``runs/signoff.csv`` of
run 052 and passed. The derivative is signed off for the first time: its
mutant check catches 26 of 30 in the full draw and 18 of 20 in the control
draw.

Of the project's own checks, the placed-design check, clock slew, the
trunk rule, the clock tree and scan enable reports (35 of 35 clock gates
on ``test_mode`` in every layout), scan shift and the four-state runs
passed on all three layouts, and the views check on the 46% layout and the
derivative. Two failed as in run 052, so ``make signoff`` ended with an
error:

.. code-block:: text

   WINDOW func/ss_100C_1v60 worst 0.408 limit 0.908 endpoints 382 paths 1861 through_hold_cells 2
   FAIL  hold_cells/func/ss_100C_1v60  2 paths within 0.5 ns of the worst pass a hold-repair cell
   FAIL  model/ss_100C_1v60/hold/pix_ready  model 1.1491, flat 1.2099, -0.0608 ns
   FAIL  model/tt_025C_1v80/hold/pix_ready  model 0.8014, flat 0.8279, -0.0265 ns

The first is the 46% layout's hold-repair cell check, and the other two
are the compact layout's views check at both grades.

3 Verdicts of signoff run --release
===================================

The last lines of the six runs are quoted below
(``build/release/NAME.log``, kept beside the build).

.. code-block:: text

   SIGNOFF FAIL orw_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orw_engine_90 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orw_engine_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orw_engine_compact_90 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orw_engine_wide (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orw_engine_wide_90 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Each failed on the full draw of the mutant check alone, where a release
counts the locked testbench only:

.. code-block:: text

   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

(the first line for the released build's four runs, the second for the
derivative's two). The control draw passed with 17 of 20 in all six. The
survivors at a release are mutants 5, 12, 18, 21, 23 and 26 of the
released build and 4, 11, 16, 19, 21, 24 and 28 of the derivative; with
the extra testbenches, as ``make signoff`` counts, 21 and 23 (19, 21 and
24) are caught. The runs took 16 to 19 minutes each, two at a time, from
08:37 to 09:37.

4 Memory and disk
=================

The peaks of each sign-off run of ``make signoff`` are listed below.

=========================== ========= ========= ========== ============
Configuration               Peak (GB) At (s)    Run (s)    Disk at most
                                                           (GB)
=========================== ========= ========= ========== ============
``orw_engine_wide``         18.55     686       1,182      1.85
``orw_engine_wide_90``      16.17     128       1,236      1.76
``orw_engine``              16.96     614       1,172      1.76
``orw_engine_90``           18.72     806       1,159      1.76
``orw_engine_compact``      14.70     304       974        1.55
``orw_engine_compact_90``   14.80     589       1,089      1.65
=========================== ========= ========= ========== ============

The least memory available while two runs shared the machine was 18.25 GB,
and the build folder held 20 GB at the end.
