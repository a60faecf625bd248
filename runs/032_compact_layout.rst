.. ==========================================================================
.. 032_compact_layout.rst : compact layout, scan order and sign-off
.. ==========================================================================

=======================================
032 Compact layout
=======================================

1 Layout
========

The third compact floorplan (run 031, variant H) was taken through the
whole flow at 8 threads on the sources of commit ``6a36fa9``: die 1993.2 x
2230.4 um, 45,199 cells as routed, 461,620 um2 of standard cells and
3,029 mm of wire (3,060 mm in the 46% outline). Global route left 87 gcells
over the adjusted capacity, none short of tracks, and detailed route no
violation. Three trunk nets with nine pieces came out of detailed route off
the rule, and trunk repair mended all three with two mirrors and a 16-site
shift. Both configurations of the compact outline then gave SIGNOFF PASS,
30 checks each, with the figures recorded in ``runs/signoff.csv``.

2 Scan order by clock-tree leaf
===============================

The chains are stitched by location after global placement, as in the 46%
outline, and the compact flow orders them again once the clock trees are
built, so that each hop stays on one leaf where the chain allows. The tree
stage's log gives the hops by chain. Over the eight chains, 5,478 of the
6,031 hops stay on one leaf after the order, against 2,070 before it, and
the hops' length falls from 290 mm to 134 mm.

The first layout with the order failed the sign-off's equivalence check:
479 registers' next states differed from the synthesized netlist, and the
workload run gave wrong pixels from the first cell. Where a chain's last
flop changed, the order had reconnected the first load pin on the old last
flop's output that led to ``scan_out``, and on eight chains that pin was a
repeater that also drove logic. The order now reconnects only the input of
the buffer that drives ``scan_out``, and the stage checks that every input
pin except the scan data pins and the ``scan_out`` buffers keeps its
driver (106,984 pins). On the old order that check stopped the stage with 8
pins changed. Equivalence then passed.

The hold-repair cells (``hold*``) by class are listed below, from the hold
cell report on each layout's 90 MHz sign-off netlist. The compact layout
without the order came from the same sources with the order turned off
(commit ``6a36fa9`` with ``scan_order_by_leaf`` 0, 8 threads).

=========================  ==============  ==============  ==============
Class                      46% outline     Compact, as     Compact,
                           (run 026)       stitched        ordered
=========================  ==============  ==============  ==============
Scan shift                 821             421             68
Port                       310             83              86
Functional                 431             591             694
All                        1,562           1,095           848
=========================  ==============  ==============  ==============

Global route left 245 gcells over the adjusted capacity without the order
and 87 with it, and 8 trunk nets came out of detailed route off the rule
without it, against 3. Setup at 90 MHz at the slow corner was +0.396 ns
without the order and +0.540 ns with it, and hold at the fast corner
+0.046 ns and +0.079 ns (sign-off, mode ``func``).

3 Extraction and one open pin
=============================

The first sign-off run of the ordered layout failed its parasitics check on
one net, ``u_height.h2_post11[1]``: the sign-off's extraction left the pin
``remap17824/A`` apart from the rest of the net, while the router found no
violation and LVS passed. Routing the net again gave the same wiring and
the same result. The antenna stage now also extracts the routed DEF as the
sign-off does and lists load pins that the extracted resistors leave apart
from their driver (``scripts/spef_opens.py``), and each such pin gets a
repeater, as an antenna pin does. On this layout the stage added two
repeaters, at that pin and at an antenna pin of B2's ``web0``, and both
checks found nothing after one round. The script finds no such pin on the
layout of release 2.1.

4 Sign-off
==========

The compact outline's figures from ``signoff run`` on this build are listed
below.

=========================================  ====================  ====================
Figure                                     80 MHz                90 MHz
=========================================  ====================  ====================
Setup at ss_100C_1v60                      +1.451 ns             +0.540 ns
Hold at ff_n40C_1v95                       +0.079 ns             +0.079 ns
Setup and hold in shift mode at ss         +14.629, +0.151 ns    the same
Power, workload                            117.69 mW             125.97 mW
Static IR drop                             0.176% (3.17 mV)      0.194% (3.50 mV)
Mutants caught, full and control draw      27 of 30, 18 of 20    27 of 30, 18 of 20
Verdict                                    SIGNOFF PASS, 30      SIGNOFF PASS, 30
=========================================  ====================  ====================

The worst setup path at 90 MHz runs from ``u_height.h_height[11]`` to
``u_proj.p1_term_z[20]``, and the worst hold path from ``fill_data[1]`` to
``u_tiles.u_fill.terrain_data[1]``. The project's own checks on this
layout are given in section 5.

5 Project checks
================

Every project check of the compact layout passed on this build (``make
outline-checks OUTLINE=compact``): the placed-design check (28 items, every
pin on its plan, 128 of 128 pass-through bits at one height), clock slew at
every corner and mode (worst 0.309 ns at ss_100C_1v60), the trunk check
(272 trunk nets on the rule, least drawn spacing 0.600 um on met3 and
met4), the clock tree and scan enable reports (35 clock gates with the test
enable; scan enable at ss +18.571 ns setup, +0.606 ns hold, 0.553 ns slew),
the views against both sign-offs (256 passed each), the hold-repair cells
(none on a path within 0.5 ns of the worst setup slack) and scan shift
through all eight chains. ``make power power-ir OUTLINE=compact`` gave the
power and drop by corner of the integration datasheet, section 13.

6 Unchecked
===========

The order is not used in the 46% layout, which keeps release 2.1's, so its
effect there was not signed off. Placement seed 2 gave far more overflow on
this floorplan (run 031). The sign-off's four-state runs read the RTL and
were run with the 46% outline only.
