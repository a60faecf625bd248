.. ==========================================================================
.. 026_sram_port_clocks.rst : SRAM port clocks and the 2.1 layout
.. ==========================================================================

=======================================
026 SRAM port clocks
=======================================

1 Cause
=======

The sign-off's power of release 2.0 (run 022) gives 84.3 mW at 80 MHz from
the Liberty views, of which the ten SRAMs take 33.2 mW. The views charge a
fixed energy on each clock edge of each port, whatever the chip select, and
every port was clocked in every cycle. The instance table of the 80 MHz
run reads, for one macro of each kind:

.. code-block:: text

   u_height.u_h0.u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  0.00442 W internal  0.00448 W total
   u_tiles.g_bank[0].u_bank.u_macro  sky130_sram_1kbyte_1rw1r_8x1024_8  0.00300 W internal  0.00303 W total

An RTL probe of the workload found 85% of the terrain reads and 58% of the
bank reads repeating the port's last word (``doc/power.rst``, section 2).

2 Change
========

Each SRAM port has its own clock gate, and its clock stops while it would
read its last word again (commits ``fe4b018`` for the terrain memories and
``2d12b29`` for the banks). A draft that took the repeated word from the
stopped macro was rejected at the design review (finding P1), so the word
comes from the capture register of the terrain posts or from an 8-bit
register of the bank port. The sign-off now simulates the SRAMs with read
data that lasts one core clock period (``52f906f``).

The first 8-thread build of the new RTL (commit ``18fc1f5``) left one trunk
net, ``clknet_8_3_0_core_clk``, diving to met1 for 3.2 um beside a supply
via column, and 0.556 um from ``clknet_9_6_0_core_clk`` at a line end, so
the trunk check failed. Trunk repair tried the mirror and shifts of up to 8
sites on the net's three nearest tree cells without effect. It now also
tries shifts of 16 and 32 sites and a row up or down (``999c1ff``), and
two moves cleared the net:

.. code-block:: text

   after detailed route: 1 trunk nets, 5 pieces off the rule
     repair 1 clknet_8_3_0_core_clk clkbuf_9_5__f_core_clk 16 5 4
     repair 2 clknet_8_3_0_core_clk clkbuf_9_5__f_core_clk mirror 4 0
   after trunk repair: 0 trunk nets, 0 pieces off the rule

3 Power of each change
======================

Each change was measured by the sign-off's power check on a layout of its
own RTL, with the flow at 4 threads, from commit ``49a80da`` (the flow
timed on the sign-off's extraction, run 024) with the RTL of each step in
the working tree. The figures are in ``doc/power.rst``, section 5.

==============================  ========  ========  ==============  ==========
Layout                          80 MHz    90 MHz    Setup at        Cells
                                (mW)      (mW)      11.111 ns
==============================  ========  ========  ==============  ==========
2.0 RTL                         134.27    144.63    +0.199 (flow)   42,506
Terrain port clocks             126.82    136.25    +0.167 (flow)   42,234
Bank port clocks                116.58    124.72    +0.326          43,916
==============================  ========  ========  ==============  ==========

4 Release layout
================

The layout of commit ``999c1ff`` was built with ``make signoff`` in a clean
clone with ``build/`` a link to a new, empty folder (8 threads). Both
grades passed every sign-off check but two. The mutant check failed one
configuration entry (a ``[[mutants.keep]]`` of the strict model's own
module, which the design does not instantiate, removed in ``2edc246``),
while its counts were 26 of 30 by the main bench alone and 17 of 20 in
control. The record check failed on the figures of 2.0. Every project check
passed: placed design, clock slew at every corner and mode, the trunk rule
and drawn spacing, the clock-tree and scan-enable reports with their 35
gates, the views against both sign-offs (256 passed each), the hold-repair
cells, scan shift through all eight chains and the four-state runs. The
figures before and after are listed below.

============================================  ===================  ===================
Figure                                        Run 022 (2.0)        Run 026 (2.1)
============================================  ===================  ===================
Power, 80 and 90 MHz workload                 134.3, 144.7 mW      117.7, 126.0 mW
Liberty part, 80 and 90 MHz                   84.3, 94.7 mW        67.7, 76.0 mW
Setup at 12.5 ns, ss_100C_1v60                +1.543 ns            +1.407 ns
Setup at 11.111 ns, ss_100C_1v60              +0.201 ns            +0.327 ns
Hold at ff_n40C_1v95 and ss_100C_1v60         +0.089, +0.297 ns    +0.082, +0.197 ns
Static IR drop, 80 and 90 MHz                 0.16%, 0.18%         0.16%, 0.18%
Clock gates, SRAM clock pins behind a gate    15, 0 of 20          35, 20 of 20
Registers behind a gate                       3,070 of 5,721       3,070 of 6,039
Trunk nets off the rule out of detailed       2 of 269             1 of 321
route
Trunk check on the routed DEF                 PASS, 0.600 um       PASS, 0.600 um
Cells named ``hold*`` in the routed netlist   1,206                1,562
Gcells over the adjusted capacity             8                    19
Cells routed                                  42,822               43,916
Standard-cell area                            431,055 um2          456,811 um2
============================================  ===================  ===================

5 Hold-repair cells
===================

The hold-repair cells of the 2.1 layout are listed below by class and by
the stage whose list names them, as run 023 counts them for 2.0.

=============================  ===  ======  ===  ====  =====  =====
Class                          cts  groute  eco  none  2.1    2.0
=============================  ===  ======  ===  ====  =====  =====
Scan shift                      80     740    0     1    821    542
Port                           142     164    0     4    310    297
Functional                      83     343    0     5    431    367
Total                          305   1,247    0    10  1,562  1,206
=============================  ===  ======  ===  ====  =====  =====

The ECO stage now repairs nothing, because the flow times on the sign-off's
extraction and the routed design meets setup with margin (run 024), so the
316 cells that it added in 2.0 are gone. The rise is at global route, where
the scan hops between flops on different clock-tree leaves took 732 cells
against 333. The tree of 2.1 has 422 leaf nets against 618 and 321 trunk
nets against 269, and 318 more registers in the chains. Which of these
moved the hop skews was not traced. A scan order that keeps each shift hop
on one leaf was not tried. The cells draw about 0.4 mW, scaled from the
0.32 mW of 2.0's 1,206 cells, and the hold-cell check finds none on a path
within 0.5 ns of the worst 90 MHz setup slack (0 of 697 paths).

6 Not checked
=============

The savings rest on the one workload of the testbench; other scales of the
descent were not run. The SRAM power, timing and IR figures are estimates,
because the SRAMs have a typical view only. Global route leaves 19 gcells
over the adjusted capacity, against 8, all with free tracks. Copies of the
RTL that keep a bank word past a bank write or a frame start pass every
bench, so those two clears are not shown to be needed by a test.
