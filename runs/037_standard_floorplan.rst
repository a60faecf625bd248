.. ==========================================================================
.. 037_standard_floorplan.rst : floorplans of the 46% outline for release 3.1
.. ==========================================================================

=======================================
037 46% floorplans of release 3.1
=======================================

1 Floorplans
============

Release 3.1 lays the 46% outline out again on the netlist of release 3.0,
with the macro places kept (specification 8.2). Every variant below takes
its pins from the generated plan (8.3), holds the output packer to a band
150 um deep at the south edge (8.6) and orders the scan chains by clock-tree
leaf. Each ran synthesis to global route, and those with trunk figures to
detailed route, on the sources of the commit given with the change given.
Overflow counts the gcell edges over the adjusted capacity at the first
global route, none of them short of tracks. Setup is the flow's worst slack
at the slow corner at 11.111 ns after global route. Density is the logic
area over the free area of the north and south halves of the centre column
(``make report-density`` on the global-route DEF). Trunks gives the trunk
nets (pieces) off the rule out of detailed route, before trunk repair.
Results did not depend on the thread count: the same sources at 4 and 8
threads gave equal reports.

==  =====================================================  =======  ====  ========  =======  ===========  =======
    Variant                                                Commit   Seed  Overflow  Setup    Density      Trunks
                                                                                    (ns)     N / S (%)
==  =====================================================  =======  ====  ========  =======  ===========  =======
\-  Release 2.1 and 3.0 (run 026), packer region up to     6a8b66d  1     19        \-       29.0 / 4.0   1 (5)
    the pass-through channel
A   Packer band, pin plan, scan order, density 0.40        0f59aac  1     7         +0.268   25.4 / 7.0   \-
B   A at placement density 0.30                            0f59aac  1     1         +0.586   22.7 / 10.1  \-
C   A at placement density 0.25                            0f59aac  1     4         +0.497   19.8 / 13.5  \-
D   B, blockage between stacked macros over the wider      0f59aac  1     1         +0.509   \-           \-
    macro
D2  D                                                      0f59aac  2     4         +0.396   \-           \-
E   D with an 88 um lane across the centre column kept     da6ef4e  1     2         +0.566   22.3 / 10.1  7 (11)
    free of logic
E2  E                                                      da6ef4e  2     0         +0.635   23.4 / 9.7   2 (3)
E3  E                                                      da6ef4e  3     1         +0.502   22.8 / 9.6   0
F   E at placement density 0.40                            da6ef4e  1     2         \-       26.7 / 6.0   1 (1)
G   E with clock cells padded 4 sites each side            da6ef4e  1     1         \-       \-           7 (10)
H   E with each clock gate moved to the centre of its      cfcaead  1     4         +0.460   22.1 / 10.0  0
    registers before the tree
H2  H                                                      ec1e178  2     0         +0.695   \-           3 (4)
H3  H                                                      ec1e178  3     0         +0.225   \-           0
I   H with met3 held back 5% in place of 15% in the lane   cfcaead  1     8         +0.530   \-           \-
==  =====================================================  =======  ====  ========  =======  ===========  =======

The row of run 026 reads its global-route log and its routed DEF. Rows B,
C, D, F, G and I changed the sources of their commit as the table says, in
scratch worktrees, and none of them was committed in that form.

2 Findings
==========

With the packer band alone (A), the logic spread only to the middle of the
south half, and 7 gcell edges were over at the mouths of the strips under
H0 and H1 beside B0 and B4, where the terrain SRAMs' port-0 pin rows meet
the fill and register logic, and in the pass-through crossing. At a target
density of 0.30 (B) the logic reached further south, the south half's
density rose from 4.1% (release 3.0) to about 10%, and setup at global
route gained 0.3 ns. At 0.25 (C) the logic filled the pass-through crossing
and the overflow rose again. The soft blockage between H0 and B0, and
between H1 and B4, had covered only the bank's width, so logic stood in the
strip under the terrain SRAM's overhang. Spanning the wider macro (D)
removed the overflow there.

What remained was horizontal congestion in the pass-through crossing of the
centre column, where the 128 bus wires take every met3 track of an 88 um
band. The lane (E) keeps logic out of that band. It left 0 to 2 gcell edges
over at three seeds, all at the east mouth of the pass-through channel,
where the bus, the port-1 pin row on the top edge of B6 and the port-0 pins
of B5 meet the logic beside the bank column. Releasing met3 in the lane (I)
drew more wires into it and doubled the overflow at the mouth.

At seed 1, E's register-clock tree had 12 levels in place of 7. Placement
had left the tree's one clock gate (``u_regs.u_holding_gate``) at the south
edge of its registers, and the tree builder put 25 of its 43 cells within
40 x 30 um beside it, whose trunks crowded and 7 of which left the rule. A
wider padding of the clock cells (G) did not change the tree. Moving each
gate that clocks only registers to the centre of its registers before the
tree is built (H) gave the 7-level tree and no trunk off the rule, at the
cost of 2 more gcell edges over at the east mouth and 0.1 ns of setup at
global route.

3 Decision
==========

H is kept (commit ``cfcaead``). It leaves 4 gcell edges over at
seed 1, at the east mouth of the pass-through channel, which stays open.
Its detailed route and sign-off are in run 038. A target density of 0.40
(F) kept the logic in the north as before, and 0.30 is kept for the spread
and the setup margin.
