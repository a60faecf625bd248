.. ==========================================================================
.. 040_release_3_1.rst : release runs of 3.1 from a clean checkout
.. ==========================================================================

=======================================
040 Release 3.1
=======================================

1 Runs
======

The runs below were made on commit ``9bbe077``, in a clean clone with
``build/`` a link to a new, empty folder.

================================================================== ========= ========================================
Command                                                            Time      Verdict
================================================================== ========= ========================================
``make signoff``                                                   89 min    SIGNOFF PASS for all four
                                                                             configurations, 30 checks each; every
                                                                             project check of both outlines passes
``signoff run signoff/orw_engine.toml --release -j 3``             29 min    SIGNOFF PASS
``signoff run signoff/orw_engine_90.toml --release -j 3``          28 min    SIGNOFF PASS
``signoff run signoff/orw_engine_compact.toml --release -j 3``     27 min    SIGNOFF PASS
``signoff run signoff/orw_engine_compact_90.toml --release -j 3``  27 min    SIGNOFF PASS
================================================================== ========= ========================================

``make signoff`` rebuilt both layouts and ran the four configurations two at
a time with 3 jobs each, sampling each run's memory. The release runs
followed, two at a time, each into its own folder. The first release runs of
the two compact configurations stopped, after 14 and 11 checks had passed,
because the build machine's disk was full (``No space left on device``,
errno 28), with the scratch builds of this release and older ones on it.
Those folders were deleted, and both configurations ran again from the
start. Lines of the logs are listed below.

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak_memory: orw_engine peak 17.84 GB at 1095 s of 1932 s, 867 samples, least available 18.13 GB
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak_memory: orw_engine_90 peak 15.66 GB at 694 s of 1957 s, 876 samples, least available 18.13 GB
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak_memory: orw_engine_compact peak 11.69 GB at 223 s of 1610 s, 735 samples, least available 23.81 GB
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   peak_memory: orw_engine_compact_90 peak 13.80 GB at 733 s of 1590 s, 731 samples, least available 23.81 GB
   == checks of the standard outline
   SUMMARY 0 of 28 items failed
   PASS  clock_trunk  277 trunk nets (520 leaf nets), 6054 segments over 86209 um checked, 2300 stubs left out, ...
   WINDOW func/ss_100C_1v60 worst 0.477 limit 0.977 endpoints 480 paths 3325 through_hold_cells 0
   SCAN SHIFT PASS
   == checks of the compact outline
   SUMMARY 0 of 28 items failed
   PASS  clock_trunk  272 trunk nets (576 leaf nets), 5189 segments over 75280 um checked, 2392 stubs left out, ...
   WINDOW func/ss_100C_1v60 worst 0.540 limit 1.040 endpoints 354 paths 1182 through_hold_cells 0
   SCAN SHIFT PASS
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)

2 Result
========

The flow rebuilt both layouts exactly: the routed DEF of the 46% outline
after the ECO and antenna stages is that of run 038's release layout, and
the compact outline's is that of run 032. The figures of runs 038 and 032
stand. Every project check of both outlines passed: the placed design with
every pin on its plan (28 items each), clock slew at every corner and mode
(worst 0.316 ns and 0.309 ns), the trunk rule and its drawn spacing (least
0.600 um), the clock tree and scan enable reports, the views against both
sign-offs of each outline (256 passed, 0 failed, four times), the
hold-repair cells, scan shift through all eight chains of each layout and
the four-state runs. The peaks of memory, sampled by the Makefile and by
the release queue, are listed below.

========================== ======================== ========================
Configuration              ``make signoff``         ``--release``
========================== ======================== ========================
``orw_engine``             17.84 GB at 1,095 s      18.72 GB at 1,219 s
``orw_engine_90``          15.66 GB at 694 s        17.93 GB at 623 s
``orw_engine_compact``     11.69 GB at 223 s        12.84 GB at 496 s
``orw_engine_compact_90``  13.80 GB at 733 s        13.21 GB at 573 s
========================== ======================== ========================

With two runs at a time the machine kept at least 17.8 GB available. The
release runs peaked up to 2.3 GB above the same configuration in ``make
signoff``, which stays within the margin that run 039 set.

``make ci`` passed 12 of 12 steps on ``9bbe077`` in a clean clone with an
empty ``HOME``, in 216 s.
