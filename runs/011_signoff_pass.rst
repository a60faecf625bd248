.. ==========================================================================
.. 011_signoff_pass.rst : full sign-off at commit b89a8d3
.. ==========================================================================

=======================================
011 Full sign-off, SIGNOFF PASS
=======================================

1 Run
=====

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on the layout
of commit ``b89a8d3`` (RTL frozen, PHASE_BITS 7). The flow was up to date by
its content stamps, so the run went straight to the sign-off, which took 22
minutes, then the project's own checks. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  slack        45 of 45 items passed, 258 s
   PASS  gatesim      22 of 22 items passed, 350 s
   PASS  ir           2 of 2 items passed, 478 s
   PASS  mutants      4 of 4 items passed, 488 s
   PASS  rtl          7 of 7 items passed, 563 s
   PASS  lvs          11 of 11 items passed, 827 s
   PASS  drc          3 of 3 items passed, 1334 s
   SIGNOFF PASS orw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2 Long-life results
===================

Setup closes at ss_100C_1v60 with the long-life derates applied (cells 1.13
late and 0.95 early, nets 1.05 and 0.95, SRAMs 1.18 and 0.90, from the
sign-off's effective SDC). The worst path of each clock group is listed
below.

=============  ===========  ===================================================
Group          Slack (ns)   Path
=============  ===========  ===================================================
core_clk       +0.163       ``pix_ready`` to ``u_walker.credits[5]``
reg_clk        +13.476      ``reg_addr[4]`` to ``u_regs.rdata_q[12]``
asynchronous   +4.182       ``u_core_reset.stage2_q`` to ``u_tiles`` recovery
=============  ===========  ===================================================

Hold is +0.119 ns at ff_n40C_1v95 and +0.434 ns at ss_100C_1v60. The clock
slew at every clock-tree pin is at most 0.335 ns at the slow corner
(``check-clock-slew``, 7,250 pins in each mode and corner). The clock trunk
check found 3 of 5,722 segments off the rule in this run. Run 012 repaired
them, and a second full run on that layout passed every check, own checks
included, with the same timing figures (setup +0.163 ns, hold +0.119 ns).

3 Clock trees
=============

The insertion delay and skew from ``make report-clock-tree`` are listed
below, at the clock pins of registers and macros, rise edge, mode func (shift
gives the same). This record put the skew of core_clk at the slow corner
down to the SRAMs' larger derate. That reading was wrong, and run 013
gives the cause.

=========  ===============  =================  ==========
Clock      Corner           Latency (ns)       Skew (ns)
=========  ===============  =================  ==========
core_clk   ss_100C_1v60     3.53 to 4.64       1.11
core_clk   tt_025C_1v80     1.96 to 2.40       0.44
core_clk   ff_n40C_1v95     1.31 to 1.60       0.29
reg_clk    ss_100C_1v60     2.36 to 2.85       0.49
reg_clk    tt_025C_1v80     1.29 to 1.48       0.19
reg_clk    ff_n40C_1v95     0.86 to 0.99       0.13
=========  ===============  =================  ==========

4 Other figures
===============

Power on the workload at tt_025C_1v80 is 133.4 mW, of which 83.2 mW is the
ten SRAMs at the 5 mW each that the limits state and Liberty. Static IR
drop is 0.15% (2.8 mV). Both are estimates, because the SRAMs have typical
views only. In this run the 212 SRAM address and mask pins were listed as
macro pins, so the sign-off held them to the SDC's 1.0 ns. A timer session
on the same parasitics read at most 0.101 ns on them at the slow corner,
under the run-time view's 0.15 ns. The listing was then dropped, and
``signoff run --only electrical,sdc`` on the same layout passes with the
pins held to 0.15 ns by the view.

5 Not run or open
=================

The clock trunk check (3 segments), closed in run 012. The scan-shift
simulation and the four-state reset simulation passed on the final netlist
in the same run.
