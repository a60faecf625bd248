.. ==========================================================================
.. 027_release_2_1.rst : release runs of 2.1 from a clean checkout
.. ==========================================================================

=======================================
027 Release 2.1
=======================================

1 Runs
======

The runs below were made on commit ``6a8b66d``, in a clean clone with
``build/`` a link to a new, empty folder.

===================================================================  =========  ==================================
Command                                                              Time       Verdict
===================================================================  =========  ==================================
``make signoff``                                                     33 min     SIGNOFF PASS for both
                                                                                configurations; every project
                                                                                check passes
``signoff run signoff/orw_engine.toml --release -j 4``               20 min     SIGNOFF PASS
``signoff run signoff/orw_engine_90.toml --release -j 4``            20 min     SIGNOFF PASS
===================================================================  =========  ==================================

The two release runs ran side by side, each into its own folder, while the
project checks of ``make signoff`` finished. The figures file had been
renewed from the build of run 026 with ``--record`` before this commit, so
no record run was needed. Lines of the ``make signoff`` log and of the two
release runs are listed below.

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  clock_trunk  321 trunk nets (422 leaf nets), 5541 segments over 76628 um checked, 2306 stubs left out, 0 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets unrouted
   TEST_EN  shift  ss_100C_1v60    35 clock gates,  35 with the test enable on test_mode
   WINDOW func/ss_100C_1v60 worst 0.327 limit 0.827 endpoints 211 paths 697 through_hold_cells 0
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)

2 Result
========

The flow rebuilt the layout of run 026 exactly: the routed DEF after the
ECO stage is the same file, and every figure equals that run's. Setup is
+1.407 ns at 12.5 ns and +0.327 ns at 11.111 ns at ss_100C_1v60, hold
+0.082 ns at ff_n40C_1v95 and +0.197 ns at ss_100C_1v60, and power 117.7
and 126.0 mW against the goals of 125.9 and 135.2 mW. Detailed route left
1 trunk net with 5 pieces off the rule, and trunk repair mended it.

Every project check passed: placed design, clock slew at every corner and
mode, the trunk rule and drawn spacing (least 0.600 um), clock tree and scan
enable reports with all 35 clock gates, the views against both sign-offs
(256 passed each), the hold-repair cells (0 of 697 paths near the worst
through one), scan shift through all eight chains and the four-state runs.
The mutant check caught 27 of 30 in the full draw and 18 of 20 in the
control draw, 26 of 30 and 17 of 20 by the main testbench alone.

3 Not checked at a release
==========================

A release run leaves out the extra testbenches (``tests/extra/``), so
mutant 18 survives there and the full draw counts 26 of 30 caught, against
27 of 30 in ``make signoff``. The port clock, terrain edge and shift
terrain testbenches do not run at a release. ``make ci`` passed 8 of 8
steps on this commit with 4 threads, in 374 s.
