.. ==========================================================================
.. 030_compact_terrain_north.rst : terrain SRAMs north in the centre column
.. ==========================================================================

=======================================
030 Compact floorplan, terrain north
=======================================

1 Floorplan
===========

The second compact floorplan stands the banks in columns of four with the
channels of the 46% outline (40, 60, 120 and 60 um from the north) and
stacks H0 over H1 in the middle of the centre column, under the north pins,
60 um apart and 40 um below the north edge. The die is 1949.9 x 2279.4 um
(4,444,615 um2, aspect 1.169), which leaves a corridor of 148 um between
each bank column and the terrain SRAMs. The north pins lie in the two
corridors, fill and test west, register and tile request east. The sources
were those of commit ``b56e0e6`` with the centre stack anchored at the north
(not committed in that form); synthesis to global route at 8 threads.

2 Result
========

The first run left 15,684 gcells over the adjusted capacity and 9,094
short of tracks, with every cell but the packer's in the corridors and in a
60 um strip under H1. The output packer's region reached from the south
edge to the pass-through channel, 56% of the centre column, and a region
keeps every other cell out. That region now stops 150 um above the south
edge in the compact outline (it is unchanged in the 46% outline, where it
is the cause of the empty south half of the layout picture).

With that fixed, global route left 1,757 gcells over the adjusted capacity,
none short, 1,994 of the 3,020 tracks over on met2. The overflow lay in the
corridors, whose 148 um carried the north pins, the fill queues and their
bus to the banks, the terrain pin rows and the height logic north to south.
Setup at global route was not judged.

3 Decision
==========

Pins, fill queues and register file want the north edge, and the terrain
SRAMs stood between them and the rest of the logic. The third floorplan
puts the terrain SRAMs at the south edge.
