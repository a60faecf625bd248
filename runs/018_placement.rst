.. ==========================================================================
.. 018_placement.rst : placement of the units and global-route congestion
.. ==========================================================================

=======================================
018 Placement of the units
=======================================

1 Cause
=======

In the layout of run 017, as in 1.0, global placement packed the logic into
the north 60% of the centre column, around its centre of gravity, and left
the south half to the output packer. At a target density of 0.40 the placer
had no reason to use the south: the blob met the density target, but its
routes did not fit. Global route reported 59 gcell edges over the adjusted
capacity (61 in the 1.0 flow of run 016), and the router's tightest area was
at 97% of what detailed routing can fill. Four trunk nets left detailed route
off the rule, in the same north band.

2 Variants
==========

Each variant ran the flow from synthesis at 11.111 ns to global route, on
the sources of commit ``98d6591`` with the change given, in a scratch copy.
The overflow is the global router's count of gcell edges over the adjusted
capacity, and the tightest area its figure for the fullest 4 x 4 gcells.

=========  ==========================================================  ========  =========  ==========
Variant    Change                                                      Overflow  Tightest   Setup (ns)
=========  ==========================================================  ========  =========  ==========
run 017    Placement of 1.0 (timing-driven, density 0.40)              59        \-         +0.314
A          Packer and resampler regions south of the channel's top,    283       106%       +0.235
           register file padded one site each side
B          As A, resampler below the channel, packer in the south      410       101%       +0.352
           400 um
C          As B, density 0.32                                          282       103%       +0.642
D          Routability-driven, no regions                              68        95%        +0.403
E          D with the packer's region                                  30        93%        +0.271
F          E with the register file padded                             46        95%        +0.475
G          E, routes aimed at 85% of the tracks                        9         90%        +0.303
H          E, density 0.36                                             16        92%        +0.453
I          E, routes aimed at 75% of the tracks                        7         89%        +0.321
J          E, 85% and density 0.36                                     18        91%        +0.543
K          E, 75% and density 0.36                                     9         88%        +0.294
=========  ==========================================================  ========  =========  ==========

The regions of A to C held only the registers of a unit, since the flat
netlist names no other cell by its unit. The registers gathered on the
region's edge nearest the logic they feed, and the logic stayed north. The
register file's region and padding (A, F) made the band under the terrain
SRAMs denser still. Routability-driven placement swells the cells of every
area whose routes would overflow, and spread the north of the column. The
packer's region draws the last filter stages south towards the output pins
(E). A lower aim for the routes, 75% of the tracks, spread the north further
(I). Density and the aim did not add up in a plain way (J, K), so the change
that was kept is I, with the density of 1.0.

3 Result
========

Variant I is the placement of commit ``98d6591``. Its figures after each
stage, in the flow at 11.111 ns, are listed below.

==========  ========  ===========  ==========  ========
Stage       Cells     Setup (ns)   Hold (ns)   Overflow
==========  ========  ===========  ==========  ========
place       40,095    +0.659       +0.053      \-
cts         41,170    +0.283       +0.100      \-
groute      41,904    +0.321       +0.102      7
droute      41,944    +0.149       +0.096      \-
eco         41,944    +0.144       +0.097      \-
==========  ========  ===========  ==========  ========

.. code-block:: text

   [INFO GRT-9038] Overflow: 7 tracks on 7 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (1117.8, 2166.6) (1145.4, 2194.2) um: 89% of what detailed routing can fill

The seven edges are one track each, four on met1 and one on each of met2 to
met4, in the band just south of the terrain SRAMs (y 2,100 to 2,200 um), where
the register file, the terrain read path and the north clock trunks meet.

4 Trunk nets
============

Two trunk nets left detailed route off the rule, with three pieces between
them. ``clknet_3_1_0_reg_clk`` has a met3 piece of 0.3 um width that the
router wrote as a taper (``NEW met3 TAPER ( 1178750 2112680 ) ( * 2113100 )``)
where it jogs towards a ``clkbuf_16`` input, just beyond the 3 um around the
pin that the trunk check leaves to pin access. ``clknet_leaf_0_core_clk`` has a
met2 jog of 3.06 um beside a clock gate at (899.5, 2135.0), 0.06 um beyond
that reach. Both lie in the band under the terrain SRAMs that also holds the
remaining overflow.

The ECO stage of 1.0 routed such nets again under the rule in up to three
rounds, with each bad place closed. Here each round moved the fault to a
neighbouring trunk, and two nets ended on the second rule of default
spacing, which the trunk check fails over their whole length. The changes
below were tried in scratch copies, and none brought the count to zero.

============================================================  ============  ============
Change                                                        Off after     Left after
                                                              droute        the ECO
============================================================  ============  ============
Variant I as kept, three reroute rounds                       2             2
Clock cells padded three sites each side (two)                4             3
Reroute obstructions of 0.6 um, five rounds                   2             3
Every trunk net rerouted in each round                        2             2
Global route keeps 20% of met3 and 30% of met4 free           2             1
Global route keeps 25% of met3 and 35% of met4 free           5             2
The two nets routed alone with every other wire held          2             2
============================================================  ============  ============

With every other wire held as fixed special wiring, the router again reached
the same pins through tapers, and added three more pieces of 0.3 um on met3
at vias near pins. The reroute rounds and the second rule were therefore
taken out of the ECO stage, which now only lists the nets, and the layout
keeps the two nets as detailed route left them. The trunk check fails on
them, and the item stays open in ``signoff/pending``.

5 Sign-off of the placement
===========================

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` then ran on a clean
clone of commit ``c77a4bc``, in 32 minutes. Both configurations gave SIGNOFF
PASS with 28 checks passed (the lock check had nothing to compare in that
folder). The project's checks all passed but two. The trunk check failed as
section 4 says, and the report of hold-repair cells failed on four fill
input paths within 0.5 ns of the worst 90 MHz setup slack.

.. code-block:: text

   orw_engine:    period_ns=12.5   setup_slack_ns=1.3021  hold_slack_ns=0.090951 power_mw=135.61
   orw_engine_90: period_ns=11.111 setup_slack_ns=0.32813 hold_slack_ns=0.090951 power_mw=146.14
   HOLD_CELLS func/ss_100C_1v60 added 637 (3120.5 um2) resized 50 (464.2 um2)
   THROUGH hold14783 0.693 fill_data[55] -> u_tiles.u_fill.queue_data[55]$_DFFE_PP_/D
   THROUGH hold14787 0.709 fill_data[44] -> u_tiles.u_fill.queue_data[44]$_DFFE_PP_/D
   THROUGH hold14825 0.726 fill_data[12] -> u_tiles.u_fill.queue_data[44]$_DFFE_PP_/D
   THROUGH input7416 0.728 fill_data[11] -> u_tiles.u_fill.queue_data[43]$_DFFE_PP_/D
   WINDOW func/ss_100C_1v60 worst 0.328 limit 0.828 endpoints 379 paths 2662 through_hold_cells 4
   FAIL  hold_cells/func/ss_100C_1v60  4 paths within 0.5 ns of the worst pass a hold-repair cell

The fill queue's data registers stood about 600 um from the fill pins, and
their input paths needed both hold delay and most of their setup time. Run
019 holds them under the pins.

6 Antenna
=========

The sign-off's antenna check failed on the first full sign-off of this
placement: net3389, which drives ``csb0`` of bank 0, had a met3 side-area
ratio of 5,414 against 400 at the SRAM pin. The router's own antenna check
had passed it. A diode lifts the met3 side-area limit to about 2,900 at most,
so the flow now runs the sign-off's checker on the routed DEF and puts a
repeater (``buf_4``) beside each failing pin, which then ends the long wire.
One repeater was added, and the check then found no pin.
