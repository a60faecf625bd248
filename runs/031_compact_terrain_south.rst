.. ==========================================================================
.. 031_compact_terrain_south.rst : terrain SRAMs south in the centre column
.. ==========================================================================

=======================================
031 Compact floorplan, terrain south
=======================================

1 Floorplan
===========

The third compact floorplan keeps the bank columns of run 030 and stacks
H0 over H1 in the middle of the centre column at the south edge, so that
the north pins, the register file and the fill queues have the whole width
between the bank columns. H0 is turned upside down, so that its port-0 row
of 70 pins faces the logic to the north. Each variant below ran synthesis
to global route on the sources of the commit given, with the change given
(A and B with the outline settings they name in place of the commit's).
Overflow counts the gcells over the adjusted capacity; none was short of
tracks unless the table says so. Setup is the flow's worst slack at the
slow corner at 11.111 ns after global route.

==  ===========================================================  =======  =========  ==========
    Variant                                                      Commit   Overflow   Setup (ns)
==  ===========================================================  =======  =========  ==========
A   Die 1949.9 x 2279.4 um, H1 40 um above the south edge,       b56e0e6  331        +0.468
    pass-through channel between the second and third bank
B   A on a die of 1993.2 x 2230.4 um (aspect 1.119), so          b56e0e6  1,005      +0.544
    corridors of 169 um in place of 148
C   B with a 153 um band south of H1 for the output packer and   b56e0e6  900        +0.546
    H1 mirrored, so that its port-0 side pins face east
D   C, routes aimed at 65% of the tracks (4 threads)             b56e0e6  1,437      +0.441
E   C, cells padded one site each side (4 threads)               b56e0e6  1,645,     \-
                                                                          61 short
F   C, cells swell 1.5 times as steeply (4 threads)              b56e0e6  1,751,     \-
                                                                          305 short
G   C, placement seed 2 (4 threads)                              b56e0e6  1,642      -0.168
H   C with the pass-through channel between the first and        cd44530  83         +0.568
    second bank
I   H, placement seed 2                                          cd44530  1,026      +0.384
==  ===========================================================  =======  =========  ==========

2 Findings
==========

In A to G the overflow gathered where the corridors beside the terrain
SRAMs open into the logic, at the height of the top of H0, and at the
mouths of the pass-through channel, 36 um above it. There the side pins of
H0 and of the second and third banks, the terrain pins coming north up the
corridors and the 129 wires of the pass-through bus all met the densest
logic. The nets over capacity were mostly logic nets and repeater chains,
not any one bus. A wider die (B) and each placement setting (D to F) did
no better than the spread between two seeds (C against G), which was about
700 gcells. Moving the pass-through channel between the first and second
bank (H) puts its mouths 538 um above the top of H0, and it left 83 gcells
over, at the west corridor beside the side pins of B2 and H0. The second
seed of H left 1,026, in the east corridor beside H0 and at the mouths of
the channel between B1 and B2 and of the pass-through channel on the east.

3 Decision
==========

H is kept, with the flow's seed of 1. The spread between seeds means that
the corridors are near their capacity, and a netlist change can move the
overflow; that stays open. Detailed route of H is in run 032.
