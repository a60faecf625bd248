.. ==========================================================================
.. 016_release_1_1.rst : release 1.1 from a clean checkout
.. ==========================================================================

=======================================
016 Release 1.1
=======================================

1 Run
=====

Release 1.1 is commit ``76abeab``. With the checkout clean and ``build/`` a
link to a new, empty folder under ``/var/cache``, ``make signoff`` ran on
that commit, and then ``signoff run --release`` on each configuration, the
two side by side, each into a folder of its own.

=====================================================================================  ==========  ==============
Command                                                                                Wall time   Verdict
=====================================================================================  ==========  ==============
``make signoff THREADS=8 SIGNOFF_JOBS=12``                                             74 min      both PASS
``signoff run signoff/orw_engine.toml --release -j 4``                                 27 min      SIGNOFF PASS
``signoff run signoff/orw_engine_eco1.toml --release -j 4``                            27 min      SIGNOFF PASS
=====================================================================================  ==========  ==============

``make signoff`` rebuilt the 1.0 flow from synthesis, made the patched copy
and its synthesis, applied the 1.1 change to the routed 1.0 database, wrote
both sets of hand-off views, signed off both designs and ran every project
check on both layouts. It exited 0. The record check of each configuration
compared its main figures with ``runs/signoff.csv`` (runs 013 and 015) and
found all 22 within 2%.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 294 s
   PASS  drc          3 of 3 items passed, 1609 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orw_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks gave the lines below on each layout, the same on
1.0 and 1.1.

.. code-block:: text

   SUMMARY 0 of 27 items failed                                   (check-placed)
   PASS  clock_slew/func/ss_100C_1v60  7668 clock pins ..., worst 0.327 ns
   PASS  clock_trunk  302 trunk nets (650 leaf nets), ... 0 rules or segments off ...
   SCAN_EN  shift  ss_100C_1v60  5720 flops over 474 nets  setup +16.579 ns ... hold +0.488 ns ... slew 0.514 ns
   256 passed, 0 failed                                           (check-views)
   8 of 8 chains whole, 5720 of 5720 scan flops reached, 24 spare flops kept apart, 0 faults
   SCAN SHIFT PASS
   FOUR STATE PASS  reset=both, core outputs checked, reg_ack checked

The release runs' lines are below.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 881 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 316 s
   PASS  lvs          11 of 11 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1627 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orw_engine_eco1: 31 passed; not applicable: rebuilt, levels, faults

2 Change
========

The 1.1 change used the 14 spare cells below and rerouted 34 nets
(specification, section 8.6, and ``runs/015_eco1.rst``). The frozen check
printed no change for the used spares, so ``[frozen]`` needs no ``except``.

.. code-block:: text

   spare_09_sdfxtp_1_18  spare_09_nand2_2_3  spare_09_nor2_2_7  spare_09_nor2_2_8
   spare_09_nand2_2_4    spare_09_or2_2_12   spare_09_nand2_2_5 spare_09_inv_2_9
   spare_09_o21ai_2_16   spare_21_and2_2_11  spare_21_nand2_2_3 spare_21_inv_2_9
   spare_21_nand2_2_4    spare_21_mux2_2_14
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34

3 Figures
=========

The figures before (1.0) and after (1.1) are listed below. They equal those
of runs 013 and 015. The endpoint slacks come from ``make
report-eco1-endpoints`` in the same ``make signoff``, in mode ``func``.

================================================ ============ ============
Figure                                           1.0          1.1
================================================ ============ ============
Setup, func, ss_100C_1v60 (ns)                   +0.704       +0.704
Hold, func, ss_100C_1v60 and ff_n40C_1v95 (ns)   +0.430,      +0.430,
                                                 +0.126       +0.126
Setup, shift, ss_100C_1v60 (ns)                  +13.344      +13.303
Static IR drop, VPWR                             0.159%       0.159%
Power, tt_025C_1v80 (mW)                         135.19       135.21
Bit-0 buffer registers, setup ss (ns)            +7.243 to    +4.524 to
                                                 +8.040       +5.380
Bit-0 buffer registers, hold ff (ns)             +0.806 to    +0.991 to
                                                 +1.049       +1.198
``rdata_q[0]``, setup ss and hold ff (ns)        +14.244,     +13.826,
                                                 +0.252       +0.251
``rdata_q[1]``, setup ss and hold ff (ns)        +14.809,     +14.311,
                                                 +0.291       +0.291
Spare flop ``f_ok``, setup ss and hold ff (ns)   not timed    +10.102,
                                                                +0.363
================================================ ============ ============

4 Not run or not proved
=======================

In both configurations the register check against the RTL proves all but
676 compare points (of 17,779 in 1.0 and 17,782 in 1.1), which rest on
20,000 random cycles, as its note says (``u_height.h3_bottom`` and others).
The equivalence check against the synthesized netlist proves every point.
The model check (``make model``) is outside CI and was not part of these
runs. The CI sequence of commit ``76abeab`` was run once in a clone with an
empty ``HOME`` and gave 9 passed, 0 failed in 3 minutes.
