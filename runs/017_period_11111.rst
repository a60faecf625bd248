.. ==========================================================================
.. 017_period_11111.rst : first layout built at the 90 MHz period
.. ==========================================================================

=======================================
017 Layout at 11.111 ns
=======================================

1 Run
=====

The flow ran on the sources of commit ``18db883``: the 1.1 function in the
RTL, synthesis and layout at ``CORE_PERIOD`` 11.111 ns, two timer scenes with
each corner's own derates, the crossing exceptions started at the registers,
one ``scan_en`` budget in ``shift``, and the outline fixed at the 1.0 core.
The floorplan and placement were those of 1.0. ``signoff run --only timing``
then ran on each configuration into its own folder.

2 Release 1.1 at 11.111 ns
==========================

A timer session on the sign-off netlist and parasitics of run 016, with the
core period set to 11.111 ns (mode ``func``, ss_100C_1v60), gave a worst
slack of -0.682 ns and a total of -69.0 ns. The worst paths are listed below.

.. code-block:: text

   pix_ready -> u_walker.beat_row[9]                            -0.682
   u_resampler.sel_y_f3[7] -> u_resampler.vertical_product[3][13]  -0.608
   u_height.h_height[2] -> u_proj.p1_term_y[31]                 -0.590
   u_height.h3_top[1] -> u_height.h_height[0]                   -0.539
   u_proj.r3_reciprocal[1] -> u_proj.d1_y[30]                   -0.531
   fill_data[5] -> u_tiles.u_fill.queue_data[5]                 -0.383
   trk_in_data[44] -> u_pass.stage1_data[44]                    -0.203

The ``pix_ready`` path carries the 1.23 ns ``clkdlybuf4s50_1`` that 1.0's
hold repair made of the port buffer. The ``trk_in`` path carries two
``dlygate4sd3_1`` of 1.3 ns each from the same repair, and its first-stage
clock arrives 0.68 ns before the mean that the budget counts from. Synthesis
of 1.1 at 12.5 ns had reported about 2.6 ns to spare by its own estimate and
traded it for area.

3 Result
========

Synthesis at 11.111 ns gave 32,986 cells (30,692 at 12.5 ns) and
327,492 um2 (starting utilization 46.2%). The flow's figures are listed below,
setup at ss_100C_1v60 and hold at ff_n40C_1v95 with its own derates.

==========  ========  ===========  ==========  ========
Stage       Cells     Setup (ns)   Hold (ns)   Overflow
==========  ========  ===========  ==========  ========
place       39,571    +0.692       +0.112      \-
cts         40,489    +0.263       +0.100      \-
groute      40,814    +0.314       +0.099      59
droute      40,834    +0.166       +0.096      \-
eco         40,834    +0.161       +0.094      \-
==========  ========  ===========  ==========  ========

The sign-off's timing groups (corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions) passed in both configurations.

.. code-block:: text

   orw_engine_90: period_ns=11.111 setup_slack_ns=0.09772 hold_slack_ns=0.081566 excepted_endpoints=5448
   orw_engine:    period_ns=12.5   setup_slack_ns=1.4867  hold_slack_ns=0.081566 excepted_endpoints=5448

The sign-off's own constraints show the 90 MHz period
(``create_clock -name core_clk -period 11.111000`` in
``timing/func/ss_100C_1v60/effective.sdc``). The excepted endpoints fell from
16,888 to 5,448, because no port launch falls under the crossing exceptions
any more.

4 What stayed open
==================

* The worst setup path at 11.111 ns at sign-off, +0.099 ns, runs from
  ``fill_data[61]`` into ``u_tiles.u_fill.queue_data[29]``, and the next
  nine are fill inputs as well (``runs/README.rst``, section 2). The worst
  path of the flow's global-route report, +0.314 ns there and +0.931 ns at
  sign-off, was the recovery path from ``u_core_reset.stage2_q`` through
  ``hold12963``, a ``dlygate4sd2_1`` that hold repair put on the reset stem
  for a removal check. The flow now keeps hold repair off paths with less
  than 0.7 ns of setup slack (``hold_setup_guard``), and lists every cell
  that hold repair adds or resizes.
* Global route still had 59 gcell edges over capacity, in the north of the
  centre column, and four trunk nets left detailed route off the rule, two
  of them still off it after the ECO stage's reroute rounds (run 018).
