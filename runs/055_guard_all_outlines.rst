.. ==========================================================================
.. 055_guard_all_outlines.rst : the hold-repair guard of 1.25 ns on every outline
.. ==========================================================================

=============================================================
055 Hold-repair guard of 1.25 ns on every outline
=============================================================

1 Method
========

The sources of commit ``c8038bb``, which raised the hold-repair setup
guard to 1.25 ns for every outline and matched the timing models to the
router's timing, were cloned into a new folder with ``build/`` a link to a
new, empty folder, and ``make signoff`` ran there. It built the three
layouts and signed off ``orw_engine`` and ``orw_engine_90``. The run was
then stopped before the other four configurations started, for the reason
in section 3, and the 46% outline's own checks were run by hand with ``make
OUTLINE=standard outline-checks`` on the routed DEF and netlist.

2 The 46% layout
================

Both sign-off runs passed, the record check among them:

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of the outline passed: the placed-design check, clock
slew at every corner and mode (worst 0.339 ns), the trunk rule (255 trunk
nets, none off), the clock tree and scan-enable reports, the views against
both sign-offs (256 items each, the stand-alone constraints among them),
the hold-repair cell check, scan shift through all eight chains and the
three four-state runs.

.. code-block:: text

   WINDOW func/ss_100C_1v60 worst 0.446 limit 0.946 endpoints 426 paths 2343 through_hold_cells 0
   PASS  hold_cells/func/ss_100C_1v60

========================================= ================ ================
Figure                                    Run 053 (5.0)    Run 055
========================================= ================ ================
Setup at ss, 80 and 90 MHz (ns)           +1.577, +0.408   +1.551, +0.446
Hold at ff_n40C_1v95 (ns)                 +0.058           +0.058
Power at 80 and 90 MHz (mW)               118.2, 126.6     118.3, 126.7
Cells as routed                           44,048           44,099
Wire length (mm)                          3,135            3,136
Hold-repair cells, added and resized      366, 141         488, 71
========================================= ================ ================

3 The compact layout
====================

Detailed route of the compact layout left the trunk net
``clknet_3_1_0_core_clk`` with two met3 pieces 0.3 um wide, where the
trunk runs beside a supply via at (1150, 1624) um. Trunk repair moved,
mirrored and shifted the net's driver and load through all its moves in
two rounds and took each back, since none lowered the count of bad pieces.
The trunk check, run by hand on that layout's routed DEF, failed on them:

.. code-block:: text

   droute: 1 trunk nets off the rule after trunk repair
   FAIL  clock_trunk  225 trunk nets (430 leaf nets), ... 2 rules or segments off met3/met4 or under 2.0 times width or spacing, ...

The guard therefore stays at 1.0 ns for the compact outline and the
derivative, which their worst slacks allow (commit ``e356414``), and only
the 46% outline takes 1.25 ns. The derivative's layout of this run was not
checked.
