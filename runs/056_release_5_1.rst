.. ==========================================================================
.. 056_release_5_1.rst : make signoff of release 5.1
.. ==========================================================================

=============================================================
056 Release 5.1: make signoff
=============================================================

1 Method
========

The sources of commit ``e356414`` were cloned into a new folder with
``build/`` a link to a new, empty folder, and ``make signoff`` ran there
with its defaults (8 threads for the layouts, -j 3 and two configurations
at a time for the sign-off) from 00:20 to 03:14, 173 minutes. For its
first 22 minutes the last two sign-off runs of run 055 ran beside it, and
the CI run of the same commit during its own checks. It built the three layouts,
signed off the six configurations and ran the project's own checks of each
outline, and it exited with 0.

The synthesized netlist has the hash that ``mk/released.mk`` pins. The
routed DEF of the 46% layout equals that of run 055 byte for byte, the
derivative's equals that of a build of ``a72fc17`` (the release 5.0
sources), and the compact layout's sign-off netlist and DEF equal those of
the same build's compact sign-off, so both derivatives are the layouts of
release 5.0.

2 Verdicts
==========

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_wide_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each run's figures with ``runs/signoff.csv`` of
run 052 and passed. The log holds no FAIL line. Every own check of the
three outlines passed: the placed-design check, clock slew at every corner
and mode (worst 0.339, 0.333 and 0.306 ns against 0.5), the trunk rule and
its drawn spacing (255, 225 and 332 trunk nets, none off), the clock tree
and scan-enable reports (35 of 35 clock gates on ``test_mode``), the views
against both sign-offs (256 passed and 0 failed for each grade of each
layout), the hold-repair cell check, scan shift through all eight chains
and the four-state runs of both builds.

.. code-block:: text

   WINDOW func/ss_100C_1v60 worst 0.446 limit 0.946 endpoints 426 paths 2343 through_hold_cells 0
   WINDOW func/ss_100C_1v60 worst 0.223 limit 0.723 endpoints 151 paths 1091 through_hold_cells 0
   WINDOW func/ss_100C_1v60 worst 0.202 limit 0.702 endpoints 238 paths 1454 through_hold_cells 0
   views: shifted pix_ready,hold_rising,core_clk fall by -0.06520 ns
   views: shifted pix_ready,hold_rising,core_clk fall by -0.04364 ns
   views: shifted pix_ready,hold_rising,core_clk fall by -0.01424 ns

The three WINDOW lines are the 46%, compact and derivative layouts. The
views stage compared 984 setup and hold tables at each corner of each
layout and shifted only the compact layout's falling hold table of
``pix_ready``, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95.

3 Figures
=========

================================ ================ ================ ================
Figure                           46%              Compact          Derivative
================================ ================ ================ ================
Setup at ss, 80 and 90 MHz (ns)  +1.551, +0.446   +1.331, +0.223   +1.591, +0.202
Hold at ff_n40C_1v95 (ns)        +0.058           +0.089           +0.074
Power at 80 and 90 MHz (mW)      118.3, 126.7     119.4, 127.8     109.9, 117.2
Cells as routed                  44,099           44,058           44,131
Hold-repair cells at global      406, 30          540, 52          571, 81
route, added and resized
Peak memory of the sign-off      19.35, 16.14     14.31, 14.96     18.27, 18.35
runs at 80 and 90 MHz (GB)
================================ ================ ================ ================

The compact and derivative figures equal run 052's. The least memory
available while two runs ran side by side was 15.12 GB.

4 CI
====

``.ci/run`` in a clean clone of ``e356414``, with ``HOME`` a new, empty
folder, ended with 20 passed and 0 failed.
