.. ==========================================================================
.. 014_release.rst : release 1.0 from a clean checkout
.. ==========================================================================

=======================================
014 Release 1.0
=======================================

1 Run
=====

Release 1.0 is commit ``d859035``. With the checkout clean and ``build/`` a
link to a new, empty folder under ``/var/cache``, two runs were made on that
commit, one after the other.

=========================================================  ==========  ==============
Command                                                    Wall time   Verdict
=========================================================  ==========  ==============
``make signoff THREADS=8 SIGNOFF_JOBS=12``                 27 min      SIGNOFF PASS
``signoff run signoff/orw_engine.toml --release -j 12``    16 min      SIGNOFF PASS
=========================================================  ==========  ==============

``make signoff`` rebuilt everything from synthesis (the flow took under two
minutes), wrote the hand-off views, ran the sign-off and then every
project check. Its sign-off lines end as below. The record check compared
the run's main figures with ``runs/signoff.csv`` of run 013 and found all
22 within 2%.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1215 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks all passed in the same run.

.. code-block:: text

   SUMMARY 0 of 27 items failed                                   (check-placed)
   PASS  clock_trunk  302 trunk nets (650 leaf nets), ... 0 rules or segments off ...
   PASS  clock_slew/func/ss_100C_1v60  7668 clock pins ..., worst 0.327 ns
   SCAN_EN  shift  ss_100C_1v60  5720 flops over 474 nets  setup +16.579 ns ... slew 0.514 ns
   256 passed, 0 failed                                           (check-views)
   SCAN SHIFT PASS
   FOUR STATE PASS  reset=both, core outputs checked, reg_ack checked

The release run's lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 49 s
   PASS  gatesim      22 of 22 items passed, 203 s
   PASS  lvs          11 of 11 items passed, 533 s
   PASS  drc          3 of 3 items passed, 935 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

2 Figures
=========

The main figures of ``make signoff`` equal those of run 013 exactly, so the
README needed no correction. They are listed below.

====================================  ================  ================
Figure                                Run 013           Run 014
====================================  ================  ================
Setup, func ss_100C_1v60              +0.704 ns         +0.704 ns
Setup, shift ss_100C_1v60             +13.344 ns        +13.344 ns
Hold, ff_n40C_1v95                    +0.126 ns         +0.126 ns
Trunk nets on the full rule           302 of 302        302 of 302
Scan enable setup, shift ss           +16.579 ns        +16.579 ns
IR drop                               0.159%            0.159%
Power at tt_025C_1v80                 135.19 mW         135.19 mW
Routed cells                          41,398            41,398
Die area                              5,563,049 um2     5,563,049 um2
Latency, sustained throughput         22, 0.8183        22, 0.8183
Mutants, full and control draw        26/30, 18/20      26/30, 18/20
====================================  ================  ================

3 Hand-off views
================

``make signoff`` wrote the views below into ``build/handoff/``, and
``check-views`` compared them with the sign-off in the same run.

=================================  ==========================================
File                               View
=================================  ==========================================
``orw_engine.gds``                 Layout merged with the kit's cells and SRAMs
``orw_engine.v``                   Routed netlist, no fill or tap cells
``orw_engine_power.v``             Routed netlist with power pins
``orw_engine.lef``                 Abstract with pins and obstructions
``orw_engine.CORNER.lib``          Timing model at ss_100C_1v60 (long-life
                                   derates), tt_025C_1v80 and ff_n40C_1v95
``orw_engine.CORNER.spef``         Parasitics at the same three corners
``orw_engine_func.sdc``,           Constraints of each mode, sourcing nothing
``orw_engine_shift.sdc``
=================================  ==========================================

4 Not run or open
=================

``signoff/pending`` is empty. Mutant 93 survives and five survivors are
argued equivalent, not proved (``doc/verification.rst``). Timing, power and
IR figures that involve the SRAMs are estimates, because the SRAMs have
typical views only.
