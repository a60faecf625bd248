.. ==========================================================================
.. 049_wide_trunks.rst : trunk wire off the rule in the derivative's layouts
.. ==========================================================================

=============================================
049 Trunk wire off the rule in the derivative
=============================================

1 Method
========

The derivative's layout was built to detailed route at placement seeds 2
and 3 on commit ``d331236`` (``make OUTLINE=wide THREADS=4 PLACE_SEED=N
droute``, each in a folder of its own), and its kept layout at seed 1 was
read from the build of ``d331236`` at seed 1. The pieces of trunk wire off
the rule after detailed route, and the move that trunk repair kept for each
net, were read from ``reports/droute_trunks.rpt``. The counts equal those
of run 042.

2 Pieces
========

===== ================================ ================================= =============================
Seed  Net, piece (um)                  Tree cell moved by trunk repair    Where
===== ================================ ================================= =============================
1     ``clknet_7_8_0_core_clk``,       ``clkbuf_8_15_0_core_clk``,       Beside the cell, which
      (2096.84 824.43)-(2096.98        mirrored                          stands 16.5 um from the east
      825.93)                                                            die edge (its right side)
2     ``clknet_2_0_0_core_clk``, three ``clkbuf_3_1_0_core_clk``,        Inside the core, 55 to 69 um
      pieces near (1192 to 1206,       mirrored                          from the load
      1668)
2     ``clknet_8_7_0_core_clk``,       ``clkbuf_9_11_0_core_clk``,       Beside the cell, which
      (2097.76 1246.03)-(2097.90       mirrored                          stands 11.0 um from the east
      1247.53)                                                           die edge (its right side)
2     ``clknet_3_3__f__00653_``,       ``clkbuf_leaf_16__00653_``,       Inside the core, 75 um from
      (1228.36 1601.67)-(1228.50       shifted 4 sites                   the load
      1605.21)
3     ``clknet_11_38__f_core_clk``,    ``clkbuf_leaf_151_core_clk``,     On the row of the load,
      two pieces near (907.2 1646)     mirrored                          60 um east of it
===== ================================ ================================= =============================

By their widths, which the report gives and its layers do not, each piece
is either a jog of 0.14 um, the default width of met1 and met2, more than
the rule's 3.0 um from a pin, or wire of 0.30 um, the default width of
met3, where the trunk rule asks for 0.6 um, which the router writes as
TAPER where it cannot keep the rule's spacing. Two of the seven are next to
a tree cell within 17 um of the east die edge, away from the pass-through
pins there, and the other five are inside the core, 55 to 75 um from the
cell that trunk repair moved. Trunk repair mends every
net by mirroring or shifting one tree cell, which changes the route of the
whole net.

3 Attempts
==========

Three changes, each from a cause that section 2 or an earlier layout
showed, were tried on the derivative alone, each at seeds 1, 2 and 3
(``make OUTLINE=wide THREADS=2 PLACE_SEED=N droute`` on ``d331236`` with the
change, not committed). The counts are trunk nets (pieces) off the rule
after detailed route.

===================================== ============== ============== ==============
Change                                Seed 1         Seed 2         Seed 3
===================================== ============== ============== ==============
None (section 2)                      1 (1)          3 (5)          1 (2)
A: met3 and met4 capacity held back   3 (4)          2 (3)          2 (5)
0.30 in place of 0.15 and 0.20, so
that global route leaves room for
the rule's spacing
B: tree-cell padding of 3 sites in    0 (0)          1 (1)          11 (20)
place of 2, as the compact outline
has it for trunks at double width
C: tree cells of trunk nets moved 20  2 (4)          9 (9)          0 (0)
um or more inside the core's east
and west edges before detailed
placement
===================================== ============== ============== ==============

In A, five of the seven nets had their pieces between the last two met4
straps at the east edge (x = 2095.3 and 2099.9 um, a gap of 3.0 um between
their edges), which C was made for. In C, legalization put some of the
moved cells back near the edge where the rows inside were full: at seed 1
``clkbuf_8_15_0_core_clk`` ended 2.3 um from where it stood, and its net
stayed off the rule. B clustered the tree cells of the north centre at seed
3, where 11 nets went off the rule within 60 um. Global route left at most
2 gcells over at any seed of A, B and C, and the worst setup of the flow at
detailed route ranged from +0.209 to +0.611 ns.

3 Outcome
=========

The aim of every trunk net on the rule straight out of detailed route is
not met: 1, 3 and 1 nets at seeds 1, 2 and 3. None of the three attempts
meets it at every seed, and each moves the count from seed to seed by more
than it removes, so none was kept and the layout of run 042 stays. Its best
figure is 0 nets at one seed (B at seed 1, C at seed 3). Trunk repair
mends every net in each of the twelve layouts. The attempts made on the
other layouts are in runs 037, 038 and 041.
