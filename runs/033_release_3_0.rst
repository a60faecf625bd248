.. ==========================================================================
.. 033_release_3_0.rst : release runs of 3.0 from a clean checkout
.. ==========================================================================

=======================================
033 Release 3.0
=======================================

1 Runs
======

The runs below were made on commit ``bf645fd``, in a clean clone with
``build/`` a link to a new, empty folder.

======================================================================  =========  ==================================
Command                                                                 Time       Verdict
======================================================================  =========  ==================================
``make signoff``                                                        65 min     SIGNOFF PASS for orw_engine,
                                                                                   orw_engine_90 and
                                                                                   orw_engine_compact_90; every
                                                                                   project check of both outlines
                                                                                   passes; orw_engine_compact
                                                                                   FAIL on its routing check,
                                                                                   killed for memory
``signoff run signoff/orw_engine_compact.toml``, alone                  22 min     SIGNOFF PASS
``signoff run signoff/orw_engine.toml --release -j 2``                  47 min     SIGNOFF PASS
``signoff run signoff/orw_engine_90.toml --release -j 2``               45 min     SIGNOFF PASS
``signoff run signoff/orw_engine_compact.toml --release -j 6``          16 min     SIGNOFF PASS
``signoff run signoff/orw_engine_compact_90.toml --release -j 2``       40 min     SIGNOFF PASS
======================================================================  =========  ==================================

``make signoff`` rebuilt both layouts and ran the four configurations side
by side with 3 jobs each. The routing check of ``orw_engine_compact`` ended
with ``openroad exited with -9``, and the kernel's log shows the process
killed for memory (6.9 GB resident) while four routing checks shared the
48 GB of the machine. Every other check of that configuration passed. The
configuration was run again alone into its own folder and passed, 30
checks. The Makefile now runs at most two configurations side by side
(``SIGNOFF_AT_ONCE``), a change made after this run and not itself tried
by a whole ``make signoff``. The release runs ran side by side, each into
its own folder. That of ``orw_engine_compact`` was first started with one
job and, to finish sooner, started again with six once two others had
ended; the second gave the verdict and the first was stopped. Lines of the
logs are listed below.

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orw_engine_compact (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults
   ERROR routing      5 of 6 items passed, 1194 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 337 STEP 6614
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clock_trunk  321 trunk nets (422 leaf nets) ... 0 trunk nets unrouted
   PASS  clock_trunk  272 trunk nets (576 leaf nets) ... 0 trunk nets unrouted
   WINDOW func/ss_100C_1v60 worst 0.327 limit 0.827 endpoints 211 paths 697 through_hold_cells 0
   WINDOW func/ss_100C_1v60 worst 0.540 limit 1.040 endpoints 354 paths 1182 through_hold_cells 0
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults     (alone)
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults     (--release)

2 Result
========

The flow rebuilt both layouts exactly: the routed DEF of the 46% outline
after the ECO and antenna stages is that of release 2.1 (run 027), and the
compact outline's is that of run 032. Every figure equals those runs'. At
90 MHz and ss_100C_1v60 the worst setup is +0.327 ns in the 46% outline
(``u_regs.shadow_q[8]`` to ``u_tiles.u_request.prefetch_valid``) and
+0.540 ns in the compact outline (``u_height.h_height[11]`` to
``u_proj.p1_term_z[20]``), and the worst hold at ff_n40C_1v95 +0.082 ns and
+0.079 ns. Power at 80 and 90 MHz is 117.7 and 126.0 mW in both outlines,
against the goals of 125.9 and 135.2 mW.

Every project check of both outlines passed: placed design (every pin on
its plan), clock slew at every corner and mode, the trunk rule and drawn
spacing (least 0.600 um in both), clock tree and scan enable reports with
all 35 clock gates, the views against both sign-offs of each outline (256
passed each), the hold-repair cells (none on a path within 0.5 ns of the
worst setup), scan shift through all eight chains of each layout and the
four-state runs.

3 Not checked at a release
==========================

A release run leaves out the extra testbenches (``tests/extra/``), so
mutant 18 survives there. ``make ci`` passed 12 of 12 steps on this commit
with 4 threads in a clean clone, in 7 minutes.
