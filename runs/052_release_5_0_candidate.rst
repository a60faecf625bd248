.. ==========================================================================
.. 052_release_5_0_candidate.rst : candidate make signoff of release 5.0
.. ==========================================================================

===============================================================
052 Release 5.0 candidate: the three layouts and their sign-off
===============================================================

1 Method
========

The three layouts were built on the RTL of ``4e23fb8`` with ``make layouts
THREADS=8`` in the main build folder (05:27 to 05:47), and ``make signoff
THREADS=8 SIGNOFF_OUTLINES="wide standard compact" SIGNOFF_ARGS=--record``
then ran on them with the sources of ``a4245a0`` (05:48 to 07:01). It
found the layouts up to date, signed off the six configurations two at a
time at -j 3, wrote their figures into ``runs/signoff.csv`` and ran the
project's own checks of each outline. The figures file was committed as
``7955e54``.

2 Verdicts
==========

The last line of each sign-off log is quoted below.

.. code-block:: text

   SIGNOFF PASS orw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS orw_engine_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS orw_engine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS orw_engine_compact_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL orw_engine_wide (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL orw_engine_wide_90 (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the figures and compared none, as ``--record``
does. The derivative's mutant check met its bar (26 of 30 in the full
draw, 18 of 20 in the control draw) and failed on the row of
``tb/pending`` that had held it open, because nothing failed under it:

.. code-block:: text

   fail pending/all: nothing fails under the pending row orw_engine_wide*:mutants:all: remove the row

The row left ``tb/pending`` in ``b86f4fc``, during this run. In every
configuration the locked testbench alone catches fewer than the bar, which
binds at a release: 24 of 30 (80.0%) in the released build and 23 of 30
(76.7%) in the derivative. The survivors of the full draw are mutants 5,
12, 18 and 26 in the released build and 4, 11, 16 and 28 in the
derivative.

3 Figures
=========

The main figures of the six runs are listed below.

=========================== ========== ========== ========== ========== ========== ==========
Figure                      46%, 80    46%, 90    Compact,   Compact,   Wide, 80   Wide, 90
                                                  80         90
=========================== ========== ========== ========== ========== ========== ==========
Setup, ss_100C_1v60 (ns)    +1.577     +0.408     +1.331     +0.223     +1.591     +0.202
Hold, ff_n40C_1v95 (ns)     +0.058     +0.058     +0.093     +0.093     +0.074     +0.074
Power, tt, workload (mW)    118.2      126.6      119.4      127.8      109.9      117.2
IR drop, VPWR               0.14%      0.16%      0.19%      0.21%      0.13%      0.14%
Cell area (um2)             461,005    461,005    469,978    469,978    461,113    461,113
Wire length (mm)            3,135      3,135      3,239      3,239      3,307      3,307
Workload cycles, rate       89,276,    the same   the same   the same   78,305,    the same
                            0.8258                                      0.9415
=========================== ========== ========== ========== ========== ========== ==========

The worst setup paths at 90 MHz run from ``u_regs.shadow_q[410]`` to
``u_proj.p1_term_z[30]`` (46%), from ``u_regs.shadow_q[20]`` through the
prefetch point's adder to ``u_tiles.u_request.ahead_x[10]`` (compact) and
from ``u_resampler.sel_x_f1[6]`` to
``u_resampler.horizontal_product[0][3][17]`` (derivative). The compact
layout's path is the adder of x_int and PF_DX, a chain of eight full
adders, and the flow's timer gives its capture register 0.79 ns less
clock latency than its launch register.

4 Own checks
============

On all three layouts the placed-design check (starting utilization 46.5%,
58.3% and 46.1%), clock slew at every corner and mode (worst 0.346, 0.333
and 0.306 ns against 0.5), the trunk rule and its drawn spacing (255, 225
and 332 trunk nets), the clock tree report, the views against both
sign-offs except as below, scan shift through all eight chains and the
four-state runs passed. Three checks failed:

* Hold-repair cells, 46% layout: 2 paths within 0.5 ns of the worst 90 MHz
  setup slack pass a cell that hold repair resized, the port buffer of
  ``pix_ready``.

  .. code-block:: text

     THROUGH input9170 0.829 pix_ready -> u_walker.beat_row[5]$_DFFE_PP0P_/D
     THROUGH input9170 0.842 pix_ready -> u_walker.beat_row[6]$_DFFE_PP0P_/D
     WINDOW func/ss_100C_1v60 worst 0.408 limit 0.908 endpoints 382 paths 1861 through_hold_cells 2

  The compact layout, which failed this check in release 4.0, passes it
  (worst +0.223, no path of 1,091 in the window through a hold-repair
  cell), as does the derivative (+0.202, none of 1,454).
* Views, compact layout: the block's Liberty model gives the hold slack at
  ``pix_ready`` 0.061 ns below flat timing at ss_100C_1v60 and 0.027 ns
  below at tt_025C_1v80, against a tolerance of 0.020 ns. The model errs
  on the safe side. Every other item of the views check passed.

  .. code-block:: text

     FAIL  model/ss_100C_1v60/hold/pix_ready  model 1.1491, flat 1.2099, -0.0608 ns
     FAIL  model/tt_025C_1v80/hold/pix_ready  model 0.8014, flat 0.8279, -0.0265 ns

* Scan enable, compact layout: the report found 27 of 35 clock gates not
  opened by ``test_mode``. The cause was the report itself, which took the
  inverting buffer ``bufinv_8`` in the ``test_mode`` tree for a plain
  buffer. With that mended (``9cbcb94``) the report passes on this build at
  all three corners (35 of 35 gates), and its selftest still fails on the
  wrong port.

5 Memory and disk
=================

The peaks of each sign-off run are listed below.

=========================== ========= ========= ========== ============
Configuration               Peak (GB) At (s)    Run (s)    Disk at most
                                                           (GB)
=========================== ========= ========= ========== ============
``orw_engine_wide``         17.62     503       1,254      1.85
``orw_engine_wide_90``      18.56     884       1,280      1.77
``orw_engine``              18.22     619       1,206      1.85
``orw_engine_90``           16.57     200       1,195      1.87
``orw_engine_compact``      13.75     616       1,113      1.55
``orw_engine_compact_90``   13.38     295       1,112      1.67
=========================== ========= ========= ========== ============

The least memory available while two runs shared the machine was 14.77 GB.

6 Not run
=========

``signoff run --release`` was not run on these layouts. The derivative's
gcell overflow and trunk count were read at placement seed 1 only. The
worst setup paths were not compared with the flow's timer (``make
correlation``).
