.. ==========================================================================
.. 029_compact_column.rst : compact floorplan with columns of five macros
.. ==========================================================================

=======================================
029 Compact floorplan, columns of five
=======================================

1 Floorplan
===========

The first compact floorplan keeps the macro field of the 46% outline, H0
over B0 to B3 on the west edge and H1 over B4 to B7 on the east edge, on a
die of 1851.0 x 2401.8 um (4,445,754 um2, aspect 1.298). A column of five
is 2,202.4 um of macros, so the channels share 178 um: 20.5 um north of the
terrain SRAM, 38.9 um to the first bank, 15.8 um between banks and 71.0 um
for the pass-through channel. Because the design review (section 4, C1)
found that the strap vias on every rail block half the met3 tracks of a
channel, the rows were taken out of the channels (a row halo of 36 um), so
that no rail, via or cell stands there, global route held back only 10% of
met1 over them, and the edge channel was widened to 30 um to hold the
pass-through stages. The run used the sources of commit ``cb3b26f``,
synthesis to global route at 8 threads.

2 Result
========

Global route stopped: 860 gcells over the adjusted capacity and 45 gcell
edges short of tracks, 2,151 of the 2,931 tracks over on met1. The
overflow by area is listed below, from the router's congestion report.

=================================  ===========  ==============
Area                               Gcell edges  Tracks over
=================================  ===========  ==============
Edge channels                      185          641
Between B0 and B1                  132          624
Between B4 and B5                  131          563
Centre column                      95           253
Pass-through channel, east         104          231
Over the edges of B0 and B4        120          313
Other channels                     70           306
=================================  ===========  ==============

In the 15.8 um channel between B0 and B1, 61 nets cross, where the plan
counted 40. Next to the 31 pin nets of the two banks run about 30 nets
between the edge channel and the centre column: repeater chains to the
port-1 address drivers and clock gates, which sit beside those pins in the
edge channel, the scan hops and clock of the pass-through stages, and the
test-mode net of the port clock gates. The edge channel cannot do without
those cells, since each port-1 address pin needs a driver within reach of
the 0.15 ns limit.

The output packer's region also reached from the south edge up to the
pass-through channel, and it keeps every other cell out, so the logic
filled only the north half of the centre column. This was found in run 030
and fixed there, but it would not have given the bank channels more tracks.

3 Decision
==========

A column of five does not fit the outline target with channels that route:
the height that the ratio and area limits leave is 25 um short of the
narrowest channels that the counts allow even with their rows removed. The
terrain SRAMs leave the columns in the next floorplans.
