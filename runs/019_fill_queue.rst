.. ==========================================================================
.. 019_fill_queue.rst : fill queue under its pins, sign-off of both grades
.. ==========================================================================

=======================================
019 Fill queue and sign-off of 2.0
=======================================

1 Run
=====

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` ran on a clean clone
of commit ``1bdf340``, with ``build/`` a link to a new, empty folder, in 39
minutes. It rebuilt the flow from synthesis at 11.111 ns, wrote the hand-off
views, ran both sign-off configurations side by side and then every project
check. The change against run 018 holds the fill queue's 128 data registers
within 100 um of the fill pins at global placement, and keeps hold repair off
paths with less than 1.0 ns of setup slack in the flow (0.7 ns before).

.. code-block:: text

   SIGNOFF PASS orw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS orw_engine_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   orw_engine:    period_ns=12.5   setup_slack_ns=1.6253  hold_slack_ns=0.091699 power_mw=134.63
   orw_engine_90: period_ns=11.111 setup_slack_ns=0.23629 hold_slack_ns=0.091699 power_mw=145.03

The sign-off of the 90 MHz configuration times mode ``func`` at every corner
at 11.111 ns (``create_clock -name core_clk -period 11.111000`` in each
``timing/func/CORNER/effective.sdc``), and its power comes from the workload
run at that period.

2 Project checks
================

Every project check passed but the trunk check, listed below.

=================================  ======  ===================================================
Check                              Result  Figure
=================================  ======  ===================================================
Placed design                      pass    26 items, utilization 46.2%, 8 chains, 0 of 24
                                           spare flops on a chain
Clock slew, 3 corners x 2 modes    pass    worst 0.328 ns at ss (0.5 ns limit)
Trunk rule                         fail    4 of 269 trunk nets, 9 pieces off the rule
Clock tree report                  pass    every corner and mode
Scan enable, shift                 pass    setup +18.287 ns, hold +0.444 ns, slew 0.547 ns (ss)
Views against the 80 MHz sign-off  pass    256 passed, 0 failed
Views against the 90 MHz sign-off  pass    256 passed, 0 failed
Hold-repair cells                  pass    879 added (4,166.5 um2), 66 resized (460.4 um2);
                                           0 of 1,945 paths within 0.5 ns of the worst pass one
Scan shift, 8 chains               pass    SCAN SHIFT PASS
Four-state reset runs              pass    reset of both domains, of each alone
=================================  ======  ===================================================

.. code-block:: text

   WINDOW func/ss_100C_1v60 worst 0.236 limit 0.736 endpoints 248 paths 1945 through_hold_cells 0
   FAIL  clock_trunk  269 trunk nets (618 leaf nets), 5758 segments over 79118 um checked, 2532 stubs left out, 9 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets unrouted

3 Before and after
==================

The figures of run 018 (commit ``c77a4bc``) and of this run are listed below.

==========================================  ==============  ==============
Figure                                      Run 018         Run 019
==========================================  ==============  ==============
Setup at 12.5 ns, ss_100C_1v60              +1.302 ns       +1.625 ns
Setup at 11.111 ns, ss_100C_1v60            +0.328 ns       +0.236 ns
Hold, ff_n40C_1v95                          +0.091 ns       +0.092 ns
Worst fill input at 11.111 ns               +0.347 ns       +0.471 ns
Paths near the worst through hold cells     4               0
Hold-repair cells added, resized            637, 50         879, 66
Gcell edges over capacity                   7               8
Tightest area at global route               89%             88%
Trunk nets off the rule                     2 (3 pieces)    4 (9 pieces)
Antenna repeaters                           1               0
==========================================  ==============  ==============

With the fill registers under their pins, their input paths keep hold delay
at several nanoseconds of setup slack, and the worst 90 MHz path moved to
the height product of ``u_proj``, fed from the shadow registers. The worst
ten are in ``runs/README.rst``, section 2. The placement change moved the
clock trunks' tapers too, so the count of trunk nets off the rule rose from
two to four. The trunk check stays open (``signoff/pending``).

4 Not checked
=============

The SRAM timing, power and IR figures rest on the typical view and are
estimates. The extra testbench of mutant 93 was run by the mutant check of
both configurations, which caught 19 of 20 of the control draw (95%, 90% by
the main testbench alone) and 26 of 30 of the full draw.
