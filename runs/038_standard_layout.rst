.. ==========================================================================
.. 038_standard_layout.rst : the 46% layout of release 3.1
.. ==========================================================================

=======================================
038 46% layout of release 3.1
=======================================

1 Layout
========

The kept floorplan of run 037 (variant H, placement seed 1) was laid out to
the end, with the ECO and antenna stages, and signed off at both grades in
full (``signoff run`` at -j 3, commit ``cfcaead`` for the flow, ``0370bd6``
for the documents). Every check passed except record, whose figures file
still held release 3.0's figures. The project's own checks were then run on
that build. The trunk check failed.

.. code-block:: text

   spacing  met3  3044 segments measured, 10 with no other net within 2.0 um, 2 at the least spacing, among them clknet_0__00258_ (1066.67 2049.56)-(1079.92 2050.16) on met3 0.550 um from clknet_3_1_0__00258_ (1064.83 2049.56)-(1066.12 2050.16)
   FAIL  clock_trunk  277 trunk nets (520 leaf nets), 6045 segments over 86182 um checked, 2296 stubs left out, 0 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets unrouted, 2 segments drawn closer than 2.0 times the spacing to another net (least met3 0.550 um, met4 0.600 um)

Two pairs of trunks of the gated clocks ``_00258_`` and ``_00266_`` /
``_00275_`` ended on one met3 track 0.550 um apart. The router keeps the
rule's spacing along the sides of a wire but not between line ends, and the
flow's trunk count read only the layer and width of each piece, so detailed
route reported no trunk off the rule. From commit ``a61e1d5`` the count also
takes in trunk pieces drawn closer than twice the layer spacing to another
trunk net, and trunk repair mirrored one tree cell of each net.

.. code-block:: text

   after detailed route: 2 trunk nets, 2 pieces off the rule
     clknet_0__00258_ (1066.67 2049.56)-(1079.92 2050.16)
     clknet_3_1__f__00275_ (688.09 1505.56)-(691.68 1506.16)
     repair 1 clknet_0__00258_ clkbuf_3_1_0__00258_ mirror 2 1
     repair 1 clknet_3_1__f__00275_ clkbuf_leaf_9__00275_ mirror 1 0
   after trunk repair: 0 trunk nets, 0 pieces off the rule

The trunk check then passed with a least spacing of 0.600 um on met3 and
met4. The compact layout came out of the changed stage unchanged (equal
routed DEF). The layout of commit ``a61e1d5`` is the release layout, and
its figures were recorded by ``signoff run --record`` with the checks size,
placement, routing, bench, slack, power, exceptions and constrained, at
both grades.

2 Results
=========

The figures of the release 2.1 layout (run 026) and of the new one are
listed below. Timing is the sign-off's, mode ``func``. Hold-repair cells
are those that ``make report-hold-cells`` counts by class against the
90 MHz sign-off. Density is the logic area over the free area of each half
of the centre column, on the global-route DEF.

==================================== ====================== ==============================
Figure                               Run 026 (release 2.1)  Run 038 (release 3.1)
==================================== ====================== ==============================
Logic density of the centre column,  29.0%, 4.0%            22.1%, 10.0%
north and south halves
Gcell edges over the adjusted        19                     4
capacity at global route
Trunk nets off the rule out of       1 (5)                  2 (2), both by drawn spacing
detailed route (pieces), before
trunk repair
Trunk nets off the rule after trunk  0                      0
repair
Wire length                          3,060 mm               3,106 mm
Standard cells, fill and taps aside  43,916                 44,662
Cells named ``hold*``: all, scan     1,562: 821, 310, 431   702: 78, 183, 441
shift, port, functional
Setup at ss_100C_1v60, 80 and 90 MHz +1.407, +0.327 ns      +1.299, +0.477 ns
Hold at ff_n40C_1v95                 +0.082 ns              +0.096 ns
Power at 80 and 90 MHz (tt,          117.7, 126.0 mW        117.5, 125.8 mW
workload)
Pass-through bits at one height on   58 of 128              128 of 128
both edges
Scan hops on one clock-tree leaf     2,417 of 6,031         5,530 of 6,031
==================================== ====================== ==============================

The worst setup path at 90 MHz moved from ``u_regs.shadow_q[8]`` to
``u_tiles.u_request.prefetch_valid`` (the shadow registers into the tile
request logic) to ``u_proj.p1_term_x[5]`` to ``u_proj.p2_x[31]`` (the
projection's multipliers). At 80 MHz the worst path of the new layout is a
bank read, from B5 into ``u_resampler.window[1][21]`` (+1.299 ns, an
estimate). The worst hold path at ff_n40C_1v95 moved from
``u_reg_reset.stage2_q`` to ``u_regs.current[89]`` to
``u_proj.t_phase_x[0]`` to ``u_tiles.b_phase_x[0]``. Setup, hold, power,
wire length and cell area recorded on the release layout equal those of the
first build. The power aims of 117.7 and 126.0 mW are met with 0.2 mW to
spare, although the wire is 1.5% longer, and the setup aim of +0.327 ns at
90 MHz with 0.15 ns.

3 Open
======

* Global route leaves 4 gcell edges over the adjusted capacity, each by one
  track, all at the east mouth of the pass-through channel (run 037).
* Detailed route leaves 2 trunk nets off the rule by drawn spacing, which
  trunk repair mends. Counted as before this release, by layer and width
  alone, it leaves none.
* The first build's full sign-off (29 of 30 checks) and the project's checks
  other than the trunk check were run before the trunk repair moved two
  cells. The release run (run 040) signs off the release layout in full.
