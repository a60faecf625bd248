.. ==========================================================================
.. 021_trunk_cells.rst : trunk cell orientation and trunk repair
.. ==========================================================================

=======================================
021 Trunk cells and trunk repair
=======================================

1 Cause
=======

In run 019 detailed route left 4 of the 269 trunk nets with 9 pieces off
the rule, and the trunk check failed. The pieces were read against the
routed DEF. Two causes account for them:

* The input and output of one clock buffer lie 1.4 to 2.5 um apart, and both
  nets are trunks. Where the input trunk arrives from the side of the output
  pin, it has to pass the output's via with double spacing, so the router
  reached the input from met2 (``clknet_3_0_0_core_clk``, 3.06 um of met2
  beside ``clkbuf_4_0_0_core_clk``) or narrowed the wire to the default
  width (``clknet_7_3_0_core_clk`` between ``clkbuf_8_5_0`` and
  ``clkbuf_8_6_0``).
* The supply straps on met4 drop to the rails through via stacks that hold
  1.6 um pads on met2 and met3 at every rail. A trunk that turns beside such
  a column loses the rule's spacing there (``clknet_3_1_0_core_clk`` beside
  ``clkbuf_4_3_0_core_clk``, ``clknet_8_0_0_core_clk``).

Routing the trunks first, with or without timing, and asking the router not
to taper them were tried at detailed route. Routing first without timing
left 2 met2 jogs and cost 43 ps of flow slack, and the other two left the
route unchanged.

2 Fix
=====

Once the tree is built, each tree cell on a trunk net is mirrored in x
where that turns its input pin toward the driver of its input net and its
output pin toward the loads of its output net (366 cells at the tree stage,
1 more after global route). The footprint stays, so the placement stays
legal.

After detailed route, trunk repair takes each trunk net that is still off
the rule. For the three tree cells of the net nearest its first bad piece,
in turn, it tries a mirror and shifts of 2, 4 and 8 sites either way, with
every other cell locked, and routes the cell's nets again. A move stays only
where the route is clean and fewer pieces are off the rule, and is otherwise
taken back with its wiring. ``build/flow/reports/droute_trunks.rpt``
records the count before and after, and the moves that stayed.

.. code-block:: text

   after detailed route: 2 trunk nets, 4 pieces off the rule
     clknet_leaf_4_core_clk (1148.24 1683.87)-(1148.54 1684.60)
     clknet_leaf_4_core_clk (1148.16 1683.87)-(1148.54 1684.17)
     clknet_2_2__f__00266_ (1283.94 1917.79)-(1284.24 1918.52)
     clknet_2_2__f__00266_ (1283.86 1917.79)-(1284.24 1918.09)
     repair 1 clknet_leaf_4_core_clk clkbuf_leaf_4_core_clk mirror 4 2
     repair 1 clknet_2_2__f__00266_ clkbuf_leaf_11__00266_ mirror 2 0
   after trunk repair: 0 trunk nets, 0 pieces off the rule

   PASS  clock_trunk  269 trunk nets (618 leaf nets), 5618 segments over 77915 um checked, 2503 stubs left out, 0 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets unrouted

Without the mirroring pass, trunk repair mended 3 of the 4 nets of run 019
and left ``clknet_0__00268_`` with one piece, so both steps are kept.

3 Result
========

The run is ``make signoff`` on commit ``9d01d39`` with ``build/`` a link to
a new, empty folder. Both configurations gave SIGNOFF PASS (30 checks
passed each, the record check against run 019 among them), and every
project check passed. The figures before and after are listed below.

============================================  ===================  ===================
Figure                                        Run 019              Run 021
============================================  ===================  ===================
Trunk nets off the rule after detailed route  4 (9 pieces)         2 (4 pieces)
Trunk nets off the rule after trunk repair    \-                   0
Trunk check on the routed DEF                 FAIL                 PASS
Setup at 12.5 ns, ss_100C_1v60                +1.625 ns            +1.543 ns
Setup at 11.111 ns, ss_100C_1v60              +0.236 ns            +0.201 ns
Hold at ff_n40C_1v95 and ss_100C_1v60         +0.092, +0.298 ns    +0.089, +0.297 ns
Cells named ``hold*`` in the routed netlist   928 (4,406 um2)      1,206 (5,513 um2)
Hold-repair cells added, resized              879, 66              1,163, 70
Paths within 0.5 ns of the worst 90 MHz       0 of 1,945           0 of 2,177
setup through a hold-repair cell
Power, 80 and 90 MHz workload                 134.6, 145.0 mW      134.3, 144.7 mW
Gcell edges over the adjusted capacity        8                    8 (6 after repair)
Cells routed                                  42,533               42,822
Standard-cell area                            433,832 um2          431,055 um2
============================================  ===================  ===================

The worst path at 90 MHz is again ``u_regs.shadow_q[405]`` to
``u_proj.p1_term_z[20]``, at +0.201 ns. Hold repair added 284 more cells
than in run 019. They sit off the worst setup paths, as the hold-repair
report shows.

4 Global route
==============

Global route still leaves 8 gcell edges one track over the adjusted
capacity in its first route, all with free tracks, in the north of the
centre column under the register file and at the east mouth of the
pass-through channel. Placement changes were tried at global route on this
run's sources, and none reached zero.

==============================================  ==========================
Change at global placement                      Edges over the capacity
==============================================  ==========================
None (this run)                                 8
Register file cells padded by one site          8, at other places
Global-route reserves also given to placement   28
Routability target 0.70 with those reserves     24
Routability target 0.70                         9
Target density 0.35                             11
Target density 0.30                             39
==============================================  ==========================

5 Not checked
=============

The trunk check reads the rule of each piece, and the router writes any
piece where it could not keep the rule's spacing as a taper at the default
width, which the check counts as narrower. The distance from a trunk to its
neighbours is not measured on the drawn layout.
