.. ==========================================================================
.. 022_release_2_0.rst : release runs of 2.0 from a clean checkout
.. ==========================================================================

=======================================
022 Release 2.0
=======================================

1 Runs
======

The runs below were made on commit ``5ee1ffd``, in a clean clone with
``build/`` a link to a new, empty folder.

===================================================================  =========  ==================================
Command                                                              Time       Verdict
===================================================================  =========  ==================================
``make signoff SIGNOFF_JOBS=6``                                      28 min     SIGNOFF PASS for both
                                                                                configurations; every project
                                                                                check passes
``signoff run signoff/orw_engine.toml --release -j 4``               19 min     SIGNOFF PASS
``signoff run signoff/orw_engine_90.toml --release -j 4``            19 min     SIGNOFF PASS
``signoff run signoff/orw_engine.toml --record -j 4``                18 min     SIGNOFF PASS, 29 passed,
                                                                                record not applicable
``signoff run signoff/orw_engine_90.toml --record -j 4``             19 min     SIGNOFF PASS, 29 passed,
                                                                                record not applicable
===================================================================  =========  ==================================

The two release runs ran side by side, each into its own folder. A first
try gave both of them ``--record`` as well, which the sign-off refuses at a
release, so the figures were then recorded by two full runs of their own,
side by side and 180 s apart, which wrote ``runs/signoff.csv``. Setup,
hold, power, cell area and wire length changed there; the other figures
kept their values. Lines of the ``make signoff`` log and of the two
release runs are listed below.

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   PASS  clock_trunk  269 trunk nets (618 leaf nets), 5618 segments over 77915 um checked, 2503 stubs left out, 0 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets unrouted
   WINDOW func/ss_100C_1v60 worst 0.201 limit 0.701 endpoints 231 paths 2177 through_hold_cells 0
   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults       (--release)
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults    (--release)

2 Result
========

The flow rebuilt the layout of run 021 exactly: the routed DEF after the
ECO stage is the same file, and every figure equals that run's. Setup is
+1.543 ns at 12.5 ns and +0.201 ns at 11.111 ns at ss_100C_1v60, hold
+0.089 ns at ff_n40C_1v95 and +0.297 ns at ss_100C_1v60, power 134.3 and
144.7 mW, and the sign-off counts 5,448 excepted endpoints. Detailed route
left 2 trunk nets with 4 pieces off the rule, and trunk repair mended both.

Every project check passed: placed design, clock slew at every corner and
mode, the trunk rule, clock tree and scan enable reports, the views against
both sign-offs (256 passed each), the hold-repair cells (0 of 2,177 paths
near the worst through one), scan shift through all eight chains and the
four-state runs.

3 Not checked at a release
==========================

A release run leaves out the extra testbenches (``tests/extra/``), so
mutant 93 survives there, and the control draw counts 18 of 20 caught
against 19 of 20 in ``make signoff``. The terrain edge testbench does not
run at a release.
