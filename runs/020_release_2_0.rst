.. ==========================================================================
.. 020_release_2_0.rst : release runs of 2.0 from a clean checkout
.. ==========================================================================

=======================================
020 Release 2.0
=======================================

1 Runs
======

The runs below were made on commit ``4917f06``, in a clean clone with
``build/`` a link to a new, empty folder.

===================================================================  =========  ==================================
Command                                                              Time       Verdict
===================================================================  =========  ==================================
``make signoff SIGNOFF_JOBS=6``                                      37 min     SIGNOFF PASS for both
                                                                                configurations; trunk check fails
``signoff run signoff/orw_engine.toml --release -j 4``               26 min     SIGNOFF PASS
``signoff run signoff/orw_engine_90.toml --release -j 4``            26 min     SIGNOFF PASS
===================================================================  =========  ==================================

The two release runs ran side by side, each into its own folder.

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   FAIL  clock_trunk  269 trunk nets (618 leaf nets), 5758 segments over 79118 um checked, 2532 stubs left out, 9 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets unrouted

2 Result
========

The flow rebuilt the layout of run 019 exactly, and every figure equals that
run's: setup +1.625 ns at 12.5 ns and +0.236 ns at 11.111 ns at
ss_100C_1v60, hold +0.092 ns at ff_n40C_1v95, power 134.6 and 145.0 mW,
and 5,448 excepted endpoints. The record check of both configurations
found its 22 figures within 2% of ``runs/signoff.csv``, which run 019 wrote.

Every project check passed but the trunk check, as in run 019: placed
design, clock slew at every corner and mode, clock tree and scan enable
reports, the views against both sign-offs (256 passed each), the
hold-repair cells (0 of 1,945 paths near the worst through one), scan shift
through all eight chains and the four-state runs. ``make signoff`` therefore
ends with an error, and the layout is not signed off while the item in
``signoff/pending`` stands.
