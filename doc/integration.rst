.. ==========================================================================
.. integration.rst : integration datasheet of orw_engine
.. ==========================================================================

=========================================
orw_engine integration datasheet
=========================================

1 Block and deliverables
========================

``orw_engine`` is the orthorectification warp engine, delivered as one flat
hard block on sky130hd. It holds ten SRAM macros of the kit (eight
``sky130_sram_1kbyte_1rw1r_8x1024_8`` image banks and two
``sky130_sram_2kbyte_1rw1r_32x512_8`` terrain memories) and runs ``reg_clk``
at 25 MHz. One layout serves two grades of ``core_clk``: 80 MHz (12.5 ns),
the long-life grade of the specification, and 90 MHz (11.111 ns). Ports,
registers and transfer rules are in the interface document. Release 2.1
keeps the ports and limits of 2.0 and gives each SRAM port its own clock
gate, which stops the port's clock in a cycle in which it would read its
last word again (specification, sections 4.1 to 4.3).

Release 3.0 keeps that layout for the 46% outline and adds a compact
derivative of the same block on a die of 1993.2 x 2230.4 um. Sections 1 to
12 give the 46% outline, and section 13 the compact derivative.

Every figure in this datasheet comes from the routed layout of the release
2.1 build (run 026, sources of commit ``999c1ff``, whose layout the release
commit keeps) or from a query on that build's sign-off netlist, SPEF and
constraints, unless the text names another source. Where a figure depends
on the period, it is given for both grades. The build signed the layout off
once for each grade, with ``signoff/orw_engine.toml`` at 80 MHz and
``signoff/orw_engine_90.toml`` at 90 MHz. Each grade passed 28 checks, among
them timing, electrical, clocks, power, IR drop, DRC, LVS, antennas and
equivalence, and failed two: the mutant check, on a configuration entry for
a module that the design does not contain (the strict SRAM simulation
model, removed at commit ``2edc246``), and the record check, whose figures
file still held those of release 2.0 and was then renewed from this build.
Every project check of the build passed, the clock trunk check among them
(section 9). Release 2.1 is commit ``6a8b66d`` (run 027), which rebuilt
this layout from a clean checkout into the same routed DEF, gave SIGNOFF
PASS at both grades with 30 checks each from ``make signoff``, every
project check a pass, and SIGNOFF PASS from ``signoff run --release`` at
both grades. Release 2.0
(commit ``5ee1ffd``, run 022, the layout of run 021) is quoted beside
2.1 where a figure changed. Timing, power and IR figures that involve the
SRAMs are estimates, because the SRAMs have a typical view only.

The main figures of the layout are listed below.

============================ ============================ ============================
Figure                       Release 2.1 (run 026)        Release 2.0 (run 021)
============================ ============================ ============================
Logic cells, buffers and     33,950                       32,966
ties aside
Standard cells, fill and     43,916 (456,811 um2)         42,822 (431,055 um2)
taps aside
Registers                    6,039 (4,968 on              5,721 (4,650 on
                             ``core_clk``, 1,071 on       ``core_clk``, 1,071 on
                             ``reg_clk``)                 ``reg_clk``)
Clock gates                  35 (20 on SRAM ports)        15
SRAM macros                  10                           10
============================ ============================ ============================

The hand-off views are written by ``make views`` into ``build/handoff/``
from the database after the ECO and antenna stages. The files are listed
below.

=============================== ==================================================
File                            Content
=============================== ==================================================
``orw_engine.gds``              Layout merged with the kit's standard cells and
                                the SRAM layouts
``orw_engine.v``                Routed netlist without supply pins, fill and tap
                                cells
``orw_engine_power.v``          The same with ``VPWR``, ``VGND``, ``VPB``,
                                ``VNB`` and the SRAMs' ``vccd1`` and ``vssd1``
``orw_engine.lef``              Abstract with pins, obstructions and the met5
                                strap ends as supply pins
``orw_engine.ss_100C_1v60.lib`` Timing model at the slow corner with the
                                long-life derates (section 9)
``orw_engine.tt_025C_1v80.lib`` Timing model at the typical corner
``orw_engine.ff_n40C_1v95.lib`` Timing model at the fast corner
``orw_engine.CORNER.spef``      Parasitics of each of the three corners
``orw_engine_func_80mhz.sdc``   Constraints of mode ``func``, ``core_clk`` at
                                12.5 ns
``orw_engine_func_90mhz.sdc``   Constraints of mode ``func``, ``core_clk`` at
                                11.111 ns
``orw_engine_shift.sdc``        Constraints of mode ``shift``
=============================== ==================================================

The two functional SDC files differ only in the period of ``core_clk`` and
in what follows from it: the scan port budgets of 40% of the period (section
5) and the bounds of one core period on the clock crossings and on
``core_rst_n`` (section 6). The Liberty models are written
with the constraints of mode ``func``, and each carries the derates of its
own corner. The same models serve both grades, and ``make check-views``
compares them with flat timing at each grade. No arc of the models passes
through an SRAM, and each model states this in a comment ("Pins with such
arcs: none"). An arc through an SRAM would be marked there as an estimate.
The SDC files stand alone and carry the slow corner's derates, so a chip
team that times the block at tt or ff with its own derates must replace
their seven ``set_timing_derate`` lines.

``make check-views`` compares the views with the sign-off (GDS in KLayout,
LEF and netlists against the DEF, SPEF capacitance, flat and model timing).
On the views of run 026 it gave 256 passed and 0 failed against the 80 MHz
sign-off (``build/views_check``), and the same against the 90 MHz sign-off
with ``orw_engine_func_90mhz.sdc`` (``build/views_check_90``).

2 Outline and pins
==================

The die is 2123.82 x 2619.36 um (5.563 mm2) with its origin at (0, 0). The
core is 2103.58 x 2597.60 um with its origin at (10.12, 10.88). Signal pins sit
on all four edges, met2 on the north and south edges and met3 on the west
and east edges. Every pin is placed from the pin plan
``flow/pins/standard.pins``, which ``scripts/pin_plan.py`` writes from the
macro field of the floorplan (specification 8.3), so no pin moves when the
netlist changes. Release 3.1 moved every pin against release 3.0, whose
pins were those of release 2.1, so a chip that used the abstract of 3.0
must route to the pins again. Every bus is in bit order, bit 0 westmost on
the north and south edges and southmost on the west and east edges, and
every pass-through bit has its west and east pin at one height. Positions
are pin centres in um along the edge, and the abstract's pin shapes equal
the plan's.

The north edge holds 197 pins on met2, each 0.14 x 0.485 um and reaching
the die edge at y = 2619.36, every sixth track of the 0.46 um met2 grid
(2.76 um apart). They are listed below from west to east.

==================== ===================== =====
Pins                 Centre x (um)         Pins
==================== ===================== =====
``fill_data[63:0]``  791.43 to 965.31      64
``fill_ready``       968.07                1
``fill_valid``       970.83                1
``core_clk``         973.59                1
``core_rst_n``       976.35                1
``scan_en``          979.11                1
``scan_in[7:0]``     981.87 to 1001.19     8
``scan_out[7:0]``    1003.95 to 1023.27    8
``test_mode``        1026.03               1
``reg_ack``          1028.79               1
``reg_addr[7:0]``    1031.55 to 1050.87    8
``reg_clk``          1053.63               1
``reg_rdata[31:0]``  1056.39 to 1141.95    32
``reg_req``          1144.71               1
``reg_rst_n``        1147.47               1
``reg_wdata[31:0]``  1150.23 to 1235.79    32
``reg_write``        1238.55               1
``treq_data[31:0]``  1241.31 to 1326.87    32
``treq_ready``       1329.63               1
``treq_valid``       1332.39               1
==================== ===================== =====

The south edge holds the 34 pins of the output stream on met2, of the same
size and pitch, with their shapes reaching the die edge at y = 0. They are
listed below from west to east.

==================== ===================== =====
Pins                 Centre x (um)         Pins
==================== ===================== =====
``pix_data[31:0]``   1016.37 to 1101.93    32
``pix_ready``        1104.69               1
``pix_valid``        1107.45               1
==================== ===================== =====

The west and east edges hold the pass-through bus on met3, each pin 0.8 x
0.3 um and reaching the die edge, on every track of the 0.68 um met3 grid.
They are listed below from south to north.

======== ======================== ===================== ====================
Edge     Pins                     Centre y (um)         Shape x (um)
======== ======================== ===================== ====================
West     ``trk_in_data[127:0]``   1021.02 to 1107.38    0 to 0.8
West     ``trk_in_valid``         1108.06               0 to 0.8
East     ``trk_out_data[127:0]``  1021.02 to 1107.38    2123.02 to 2123.82
East     ``trk_out_valid``        1108.06               2123.02 to 2123.82
======== ======================== ===================== ====================

Bit n of ``trk_in_data`` and of ``trk_out_data`` lies at y = 1021.02 +
0.68 n um, and the valid pins one track above bit 127, so the bus crosses
the block in a straight line. It passes two register stages with no reset,
the first near the west pins and the second near the east pins (section 5).

The block uses met1 to met4 for signals and met1, met4 and met5 for the
supply grid. In run 026 the signal wire was 1,036 mm on met1, 956 mm on met2,
614 mm on met3, 454 mm on met4 and none on met5 (3,060 mm in all, against
2,990 mm in run 021), and the sign-off found no signal net above met4 and no
supply net above met5.

The abstract (``orw_engine.lef`` as ``make views`` writes it) obstructs
nwell, pwell, li1, met1 and met4 over the whole die. It obstructs met2, met3
and met5 over the whole die as well, except for a cut around each pin. The
cuts lie in the 0.485 um bands along the north and south edges (met2 pins),
the 0.8 um strips along the west and east edges (met3 pins) and the 4 um
strips at the ends of the met5 straps (supply pins). The chip may therefore
route nothing over the block on any layer. Routing on met5 between the
block's own straps is not offered, because the abstract covers those gaps.
A chip route reaches a pin only from beyond the die edge, on the pin's own
layer.

3 Supplies
==========

The supply nets are ``VPWR`` and ``VGND``. The grid has met1 rails of 0.48
um, met4 straps of 1.6 um every 27.14 um running north to south, and met5
straps of 1.6 um every 27.2 um running east to west across the whole die,
over the SRAMs, whose met4 supply rings they feed. The met5 straps alternate
between the two nets every 13.6 um. Each strap end is a supply pin of 4 x 1.6
um on met5 at the west edge (x = 0 to 4) and at the east edge (x = 2119.82
to 2123.82), where the chip grid joins it. The pins are listed below.

======== =========== ================= ============================
Net      Pins        Centre y (um)     Edges
======== =========== ================= ============================
``VGND`` 96 a side   24.48 to 2608.48  West and east, 192 shapes
``VPWR`` 95 a side   38.08 to 2594.88  West and east, 190 shapes
======== =========== ================= ============================

The cells' ``VPB`` and ``VNB`` and the SRAMs' ``vccd1`` and ``vssd1`` are
connected to ``VPWR`` and ``VGND`` inside the block. The chip must connect
its grid to the strap ends on both edges.

The sign-off of each grade took the static IR drop with ideal supplies at
all 382 strap ends, at 1.80 V, with the power of section 8 (117.7 mW at 80
MHz and 126.0 mW at 90 MHz, about 65 mA and 70 mA). The SRAMs count with the
power that their Liberty views give plus 5 mW each from the sign-off limits.
The results of run 026 are listed below, against a limit of 3% per rail. The
average is the one that the IR report gives. The figures are estimates,
because the SRAM power is.

======== ======== ============ ============ =========== ================================
Net      Grade    Worst drop   Average      Share       Worst place (um)
======== ======== ============ ============ =========== ================================
``VPWR`` 80 MHz   2.87 mV      1.67 mV      0.159%      ``clkbuf_2_3_0_core_clk`` at
                                                        (1047.88, 1471.52)
``VPWR`` 90 MHz   3.17 mV      1.83 mV      0.176%      The same
``VGND`` 80 MHz   2.85 mV      1.62 mV      0.158%      ``clkbuf_2_3_0_core_clk`` at
                                                        (1047.88, 1474.24)
``VGND`` 90 MHz   3.15 mV      1.77 mV      0.175%      The same
======== ======== ============ ============ =========== ================================

Release 2.0 gave 2.89 mV (0.161%) at 80 MHz and 3.20 mV (0.178%) at 90 MHz
on ``VPWR``. The drop hardly changes although the power falls by 12%,
because the saving is in the SRAMs, which stand in the edge columns next to
the fed strap ends. The standard cells, which fill the centre column where
the worst point lies, draw about what they drew in 2.0 (52.0 against 51.1 mW
at 80 MHz).

The project's own power-grid analysis (``make power-ir``) solves the same
grid with each instance's power at a corner, each SRAM with its 5 mW adder,
and reproduces the sign-off's typical figures. Its results for the typical
corner, for ff_n40C_1v95, the corner with the most power (section 8), and
for ss_100C_1v60 are listed below, the worst of ``VPWR`` and ``VGND``. The
worst point is at ``clkbuf_2_3_0_core_clk`` at tt and ff. These are not
sign-off figures.

========================  ======  ===============  ===============
Corner                    Supply  80 MHz           90 MHz
========================  ======  ===============  ===============
tt_025C_1v80              1.80 V  2.87 mV, 0.159%  3.17 mV, 0.176%
ff_n40C_1v95, most power  1.95 V  2.91 mV, 0.149%  3.22 mV, 0.165%
ss_100C_1v60              1.60 V  2.73 mV, 0.170%  3.00 mV, 0.188%
========================  ======  ===============  ===============

The figures hold for a chip grid that feeds the strap ends on both edges
with negligible resistance of its own.

4 Clocks
========

``core_clk`` and ``reg_clk`` enter on the north edge and drive their own
trees. The clocks are asynchronous. The block synchronizes every crossing
itself, so the chip's constraints need no exception between its ports beyond
those in the block's SDC. Every input, the clocks included, is timed as
driven by a ``sky130_fd_sc_hd__buf_2``. At the slow corner each clock pin
loads that driver with 10.9 fF, against 19.9 fF (``core_clk``) and 11.4 fF
(``reg_clk``) in 2.0, and its rising transition is 0.102 ns (path reports
of the sign-off, ``timing/func/ss_100C_1v60/setup.rpt``).

The clock figures below come from the clock-tree reports of run 026
(``build/cons/clock_tree``). They do not depend on the period, so they hold
for both grades, and mode ``shift`` gave the same figures as ``func`` at
every corner, because the tree is the same. Insertion delay runs from the
clock port to the clock pins of the registers and SRAMs. Its least and most
values pair the earliest early arrival with the latest late one, so their
spread holds the derate between early and late as well as the spread
between pins. The mean register arrival is the midpoint of early and late,
averaged over the registers, and it is the figure to balance the chip's tree
against, because the port budgets of section 5 refer to it. Register skew is
the spread of those midpoints over the 4,968 ``core_clk`` and 1,071
``reg_clk`` registers, spare flops aside. The SRAM offset is the range of
arrival at the 20 SRAM clock pins (``clk0`` and ``clk1`` of each macro)
against the mean register arrival. All times are in ns.

============ ============== ======= ======= ============== ========= ==============
Clock        Corner         Least   Most    Mean register  Register  SRAM offset
                                                           skew
============ ============== ======= ======= ============== ========= ==============
``core_clk`` ss_100C_1v60   3.91    4.99    4.45           0.28      -0.14 to +0.15
``core_clk`` tt_025C_1v80   2.16    2.57    2.37           0.14      -0.09 to +0.06
``core_clk`` ff_n40C_1v95   1.44    1.73    1.59           0.10      -0.06 to +0.04
``reg_clk``  ss_100C_1v60   2.04    2.50    2.27           0.08      none
``reg_clk``  tt_025C_1v80   1.15    1.29    1.22           0.02      none
``reg_clk``  ff_n40C_1v95   0.77    0.88    0.82           0.02      none
============ ============== ======= ======= ============== ========= ==============

The least ``core_clk`` delay at every corner is at the spare flop
``spare_00_sdfxtp_1_18``. The most is at ``clk0`` of the terrain memory
``u_height.u_h1.u_macro`` at ss, which is also the latest SRAM clock pin
there, and at a register at tt and ff. The earliest SRAM clock pin at ss is
``clk0`` of bank 1. Early and late arrival of one ``core_clk`` register
differ by up to 0.78 ns at ss because of the long-life derates. The worst
transition in the trees is 0.317 ns at ss (``clkbuf_2_0__f__00260_/A``,
``build/cons/clock_slew``), against the block's limit of 0.5 ns.

The trees hold 35 clock gates, 34 on ``core_clk`` and one on ``reg_clk``
(``u_regs.u_holding_gate``). Twenty of them gate the SRAM ports
(``u_port0_gate`` and ``u_port1_gate`` of each macro's ``u_clocks``), each
driving one SRAM clock pin, so the SRAM offsets above include a gate. All 35
open through their test enable, which ``test_mode`` drives, as the
scan-enable report of each corner confirms. The worst enable setup slacks at ss_100C_1v60 in mode ``func``,
from the sign-off's timing, are listed below in ns.

================================== ============ ============
Gates                              80 MHz       90 MHz
================================== ============ ============
All 35 (``u_height.u_h2_gate``)    +2.167       +0.778
SRAM ports (port 1 of bank 6)      +2.358       +0.969
================================== ============ ============

5 Port budgets
==============

A budget is the external input or output delay in ns against the clock at
the block's mean register arrival (section 4). The SDC takes the register
nearest the mean as the reference pin of every budget. The hold side of
every budget is 0 ns. Every input is driven by a ``sky130_fd_sc_hd__buf_2``
and every output drives 15 fF. The uncertainty is 0.4 ns for setup and 50 ps
for hold in every mode. The budgets stay in ns at both grades, except those
of the scan ports of chains 0 to 6, which are 40% of the core period. The
budgets of mode ``func`` are listed below.

=================== ======================================== ============ ============== ==============
Interface           Ports                                    Clock        80 MHz (ns)    90 MHz (ns)
=================== ======================================== ============ ============== ==============
Fill stream         ``fill_valid``, ``fill_data``,           ``core_clk`` 5.6 of 12.5    5.6 of 11.111
                    ``fill_ready``
Tile request        ``treq_valid``, ``treq_data``,           ``core_clk`` 5.0 of 12.5    5.0 of 11.111
                    ``treq_ready``
Output stream       ``pix_valid``, ``pix_data``,             ``core_clk`` 4.4 of 12.5    4.4 of 11.111
                    ``pix_ready``
Pass-through        ``trk_in_*``, ``trk_out_*``              ``core_clk`` 6.8 of 12.5    6.8 of 11.111
Register port       ``reg_req``, ``reg_write``,              ``reg_clk``  16.0 of 40     16.0 of 40
                    ``reg_addr``, ``reg_wdata``,
                    ``reg_ack``, ``reg_rdata``
Scan chains 0 to 6  ``scan_in[6:0]``, ``scan_out[6:0]``      ``core_clk`` 5.0 of 12.5    4.444 of 11.111
Scan chain 7        ``scan_in[7]``, ``scan_out[7]``          ``reg_clk``  16.0 of 40     16.0 of 40
=================== ======================================== ============ ============== ==============

In mode ``shift`` every port is budgeted at 16.0 ns, 40% of the 40 ns test
period, against the clock of the logic behind it, and ``scan_en`` against
``core_clk`` (section 7). The resets carry no budget (section 6).

The register that each input reaches first, or that each output leaves from,
is listed below with its slack at each grade. The figures come from a timing
query (``find_timing_paths`` in OpenSTA) on the sign-off database and
ss_100C_1v60 SPEF of run 026 (``layout/final.odb`` and
``parasitics/ss_100C_1v60.spef`` of the sign-off output, which both grades
share but for the date in the SPEF header), with the ``func`` constraints
and the slow corner's derates, once with ``CORE_PERIOD`` at 12.5 ns and once
at 11.111 ns.
Locations are cell centres from the DEF of the run. For each port the worst
path was taken, so an input that reaches many registers is given by the one
at the end of its worst path. The worst path of every port ends at the
same register at both grades. For a bus the table gives the register array,
the range of its cell centres and the worst slack of all its bits. Where the
sign-off's reports list the same path, as they do for 421 of the 489 ports,
the query agrees with them within 1 ps at both grades.

======================= === ============================= ============ ==================== ======== ========
Ports                   Dir Register                      Unit         Location (um)        Slack 80 Slack 90
                                                                                            MHz (ns) MHz (ns)
======================= === ============================= ============ ==================== ======== ========
``fill_valid``          in  ``slot_state[6]``             ``u_tiles``  (855.1, 1543.6)      2.086    0.697
``fill_data[63:0]``     in  ``u_fill.queue_data[*]``      ``u_tiles``  x 743.6 to 1056.8,   2.555    1.166
                            (60 bits),                                 y 2416.7 to 2577.2
                            ``u_fill.terrain_data[*]``
                            (4 bits)
``fill_ready``          out ``u_fill.fill_ready``         ``u_tiles``  (868.7, 1687.8)      4.298    2.909
``treq_ready``          in  ``u_fill.order_count[3]``     ``u_tiles``  (873.1, 1660.6)      2.133    0.744
``treq_valid``          out ``u_request.treq_valid``      ``u_tiles``  (1068.3, 1676.9)     4.080    2.691
``treq_data[31:0]``     out ``u_request.treq_data[*]``    ``u_tiles``  x 810.3 to 1304.6,   3.458    2.069
                                                                       y 1600.7 to 2604.4
``pix_ready``           in  ``beat_row[4]``               ``u_walker`` (1054.1, 1886.3)     2.497    1.108
``pix_valid``           out ``beats_held[1]``             ``u_out``    (1078.9, 1111.1)     3.646    2.257
``pix_data[31:0]``      out ``read_index[*]`` (31 bits),  ``u_out``    x 1204.7 to 1208.0,  2.577    1.188
                            ``buffer[70]``                             y 1113.8 to 1127.4;
                                                                       (1274.4, 624.2)
``trk_in_valid``        in  ``stage1_valid``              ``u_pass``   (58.6, 1062.2)       2.651    1.262
``trk_in_data[127:0]``  in  ``stage1_data[*]``            ``u_pass``   x 14.9 to 204.2,     2.484    1.095
                                                                       y 1007.8 to 1119.3
``trk_out_valid``       out ``stage2_valid``              ``u_pass``   (1962.1, 1037.7)     3.648    2.259
``trk_out_data[127:0]`` out ``stage2_data[*]``            ``u_pass``   x 1918.4 to 2104.7,  3.213    1.824
                                                                       y 1010.5 to 1122.0
``reg_req``             in  the clock gate                ``u_regs``   (1162.9, 2210.0)     16.445   16.445
                            ``u_holding_gate``
``reg_write``           in  ``rdata_q[5]``                ``u_regs``   (1173.2, 2354.2)     16.702   16.702
``reg_addr[7:0]``       in  ``rdata_q[5]``                ``u_regs``   (1173.2, 2354.2)     15.010   15.010
``reg_wdata[31:0]``     in  ``current[*]`` (31 bits),     ``u_regs``   x 1056.4 to 1213.7,  15.742   15.742
                            the clock gate                             y 1948.9 to 2310.6
                            ``u_holding_gate``
``reg_ack``             out ``ack_q``                     ``u_regs``   (1211.4, 2536.4)     22.173   22.173
``reg_rdata[31:0]``     out ``rdata_q[*]``                ``u_regs``   x 1117.6 to 1220.6,  20.664   20.664
                                                                       y 2049.5 to 2541.8
======================= === ============================= ============ ==================== ======== ========

``fill_valid`` into ``u_tiles.slot_state[6]`` is the worst port path at
both grades. The 128 data registers of the fill queues take ``fill_data``
straight from the port and are held near the fill pins by a placement
region, so the 60 of them that end the worst paths lie 42 to 110 um from
the north edge. For four bits the worst path ends at the terrain staging
register ``u_fill.terrain_data`` instead, 192 to 203 um from the edge.
``pix_data`` leaves ``u_out`` through the read multiplexer of the output
buffer, selected by ``read_index``, and for one bit the worst path starts at
the buffer register itself. ``pix_valid`` is decoded from the count of held
beats (``beats_held``). Every other output comes straight from its
register. The worst setup path of the block at sign-off is internal
(section 9).

6 Resets
========

Each reset is asserted asynchronously and released through a two-stage
synchronizer (``orw_reset_sync``) in its own clock domain. Each must be held
asserted for at least 8 cycles of ``reg_clk`` (320 ns), which covers both
synchronizers and a round trip of the start handshake. ``core_clk`` need not
run while ``core_rst_n`` is asserted. The two resets are listed below.

============== ============ ============================= ==========================================
Reset          Domain       Synchronizer                  Effect
============== ============ ============================= ==========================================
``core_rst_n`` ``core_clk`` ``u_core_reset``, and         Clears the pipeline, tile slots, fill
                            ``u_regs.u_core_reset_sync``  queues, output buffer and request channel,
                            for the status bit            marks the terrain invalid, holds
                            ``CORE_IN_RESET``             ``fill_ready``, ``treq_valid`` and
                                                          ``pix_valid`` at 0. Keeps the register
                                                          file, the holding set and PENDING
``reg_rst_n``  ``reg_clk``  ``u_reg_reset``               Returns every register to its reset
                                                          value, clears PENDING and REFUSED, holds
                                                          ``reg_ack`` at 0. A running frame
                                                          finishes
============== ============ ============================= ==========================================

The pass-through stages have no reset and keep running through either
reset. The full behaviour of each reset, and of both together, is in the
interface document, section 7.

The frame-buffer DMA channel that answers ``treq`` and drives ``fill`` must
be reset with ``core_rst_n``. After a core reset the engine owes nothing and
expects nothing, and a stale response would be written into the wrong
memory.

Each reset input is bounded to one period of its own clock from the port to
its synchronizer, with no hold check. In mode ``func`` this is 12.5 ns at 80
MHz and 11.111 ns at 90 MHz for ``core_rst_n``, and 40 ns for ``reg_rst_n``.
In mode ``shift`` the synchronizers are bypassed, so the tester drives every
reset flop straight from the ports.

7 Test
======

The block has eight mux-D scan chains. ``test_mode`` is static in each mode,
and the use of the test inputs in each mode is listed below.

========================== ================================= ==========================================
Item                       ``func``                          ``shift``
========================== ================================= ==========================================
``test_mode``              0                                 1
``scan_en``                0                                 1 to shift, 0 in the capture cycle
``core_clk``               12.5 ns (80 MHz) or 11.111 ns     40 ns
                           (90 MHz)
``reg_clk``                40 ns                             40 ns
Clock gates                Follow their enables              Open through their test enable
Reset synchronizers        In use                            Bypassed
SRAM chip selects          In use                            Held inactive
========================== ================================= ==========================================

The chains are listed below. Chains 0 to 6 run on ``core_clk`` and chain 7
on ``reg_clk``, and no chain crosses clocks. The lengths were counted on the
sign-off netlist of run 026 by following each ``scan_in`` through the flops'
scan inputs and outputs and the buffers and inverters between them, and they
agree with the placed-design check and the scan-shift simulation. Together
the chains hold all 6,039 registers of the block, among them the word
registers and held flags of the SRAM ports and the validity flop of the
pixel floor (``u_resampler.f_ok``). The 24 spare flops belong to no chain.

===== ============ ====== ============== =============== ===================================== ====================================
Chain Clock        Flops  ``scan_in``    ``scan_out``    First flop                            Last flop
                          x (um)         x (um)
===== ============ ====== ============== =============== ===================================== ====================================
0     ``core_clk`` 709    1023.73        1016.83         ``u_height.h2_e[35]``                 ``u_tiles.u_fill.queue_data[4]``
1     ``core_clk`` 710    1023.27        1014.53         ``u_tiles.u_fill.queue_data[86]``     ``u_tiles.u_fill.queue_data[73]``
2     ``core_clk`` 710    1022.81        1015.45         ``u_tiles.u_fill.queue_data[64]``     ``u_tiles.u_fill.queue_data[106]``
3     ``core_clk`` 709    1021.89        1018.67         ``u_tiles.u_fill.queue_data[103]``    ``u_tiles.u_fill.queue_data[54]``
4     ``core_clk`` 710    1020.97        1019.59         ``u_regs.shadow_q[276]``              ``u_walker.e[70]``
5     ``core_clk`` 710    1020.05        1020.51         ``u_tiles.u_request.treq_data[15]``   ``u_tiles.u_request.treq_data[26]``
6     ``core_clk`` 710    1019.13        1021.43         ``u_walker.e[83]``                    ``u_walker.e_row[92]``
7     ``reg_clk``  1,071  1011.77        1022.35         ``u_regs.current[276]``               ``u_regs.rdata_q[0]``
===== ============ ====== ============== =============== ===================================== ====================================

Both clocks shift at 40 ns (25 MHz), with the port budgets of section 5.
Chain 7 sets the length of a load, 1,071 shift cycles or 42.84 us.

``scan_en`` is timed in mode ``shift`` to all 6,039 flops through a tree of
501 nets. It has one input budget, 16.0 ns against ``core_clk``. Its 1,071
pins on chain 7 are timed from that launch into ``reg_clk``, setup and hold,
because in ``shift`` both clocks come from the tester at 40 ns. The figures
of run 026 (``build/cons/scan_enable``) are listed below, the worst over all
pins. The data transition limit is 1.0 ns.

============== ============ ========== ============ =====================================================
Corner         Setup (ns)   Hold (ns)  Slew (ns)    Worst pins
============== ============ ========== ============ =====================================================
ss_100C_1v60   +18.322      +0.395     0.522        Setup ``u_regs.holding_q[63]``, hold
                                                    ``u_walker.e[71]``, slew
                                                    ``u_pass.stage1_data[43]``
tt_025C_1v80   +20.884      +0.388     0.324        Setup ``u_regs.holding_q[489]``, hold
                                                    as at ss, slew
                                                    ``u_resampler.coefficient_x[5]``
ff_n40C_1v95   +21.835      +0.256     0.257        Setup ``u_regs.current[509]``, hold as
                                                    at ss, slew as at tt
============== ============ ========== ============ =====================================================

In mode ``func`` the sign-off holds ``scan_en`` at 0, and both functional SDC
files of the hand-off do the same.

8 Power
=======

The sign-off of each grade computes power at one corner only, tt_025C_1v80
in mode ``func``, on the routed netlist with its parasitics. The activity
comes from a zero-delay simulation of the netlist running the descent
sequence of the interface document, section 6.3, at the grade's own period:
90,389 ``core_clk`` cycles in 1.130 ms at 12.5 ns, and 1.005 ms at the
11.112 ns that the testbench runs for the 90 MHz grade. From release 2.1 the
simulation runs on the strict SRAM models of the sign-off configuration,
whose read data is valid for one core clock period only, as the macros' own
is, so that a read from a stopped port fails the run. These models add some
switching on the read data nets of idle ports. Glitch power is left out. The results of run 026 are listed
below, with those of release 2.0 (run 021) beside them.

======================= ======= ======= ======= ======= ==================================
Part                    2.1, 80 2.1, 90 2.0, 80 2.0, 90 Note
                        MHz     MHz     MHz     MHz
                        (mW)    (mW)    (mW)    (mW)
======================= ======= ======= ======= ======= ==================================
Clock trees             12.7    14.2    11.6    13.0
Registers               17.1    19.1    15.6    17.4
Combinational logic     22.2    25.0    23.9    26.9
SRAMs                   65.7    67.6    83.2    87.4    Estimate, Liberty views plus 5 mW
                                                        each from the sign-off limits
Total                   117.7   126.0   134.3   144.7   Estimate
======================= ======= ======= ======= ======= ==================================

Over the run this is 133.0 uJ at 80 MHz and 126.6 uJ at 90 MHz, against
151.8 uJ and 145.4 uJ in 2.0. Of the 67.7 mW (80 MHz) and 76.0 mW (90 MHz)
that the Liberty views give, 41.7 and 46.7 mW are internal, 26.0 and 29.2 mW
switching, and 0.11 mW leakage at both. At 1.80 V the totals are about
65 mA and 70 mA.

The project's own power script (``make power``) times every instance on the
sign-off's layout, parasitics and workload activity at each corner, and its
typical total equals the sign-off's figure less the SRAM adder. The same
activity stands at every corner, and the SRAMs keep their typical view at
every corner, because the kit has no other. Its figures for run 026 are
listed below by kind, in mW. They are not sign-off figures.

================================  =======  =======  =======  =======  =======  =======
Kind                              80 MHz                     90 MHz
--------------------------------  -------------------------  -------------------------
\                                      tt       ss       ff       tt       ss       ff
================================  =======  =======  =======  =======  =======  =======
Register clock pins                13.564   10.405   15.714   15.174   11.638   17.580
Register data and outputs           3.429    2.873    3.835    3.856    3.218    4.313
Clock tree buffers and inverters   12.530   10.319   14.134   14.040   11.563   15.838
Clock gates                         0.178    0.139    0.221    0.200    0.157    0.248
Combinational logic                21.851   17.956   23.961   24.568   20.170   26.940
Hold-repair cells                   0.393    0.322    0.451    0.442    0.361    0.507
Spare cells and ties                0.074    0.058    0.086    0.083    0.065    0.097
SRAMs, Liberty                     15.707   15.710   15.705   17.650   17.653   17.647
Total, Liberty                     67.726   57.783   74.108   76.014   64.824   83.171
With the SRAM adder               117.726  107.783  124.108  126.014  114.824  133.171
================================  =======  =======  =======  =======  =======  =======

The corners are tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95. The fast corner
draws the most power at both grades, and its IR drop is given in section 3.
At tt the totals split into 41.658 mW internal, 25.956 mW switching and
0.112 mW leakage at 80 MHz, and 46.748, 29.154 and 0.112 mW at 90 MHz. The
typical figures of release 2.0 from the same script (run 023) are listed
below beside those of 2.1, in mW.

================================  =======  =======  =======  =======  =======  =======
Kind                              Cells             80 MHz            90 MHz
--------------------------------  ----------------  ----------------  ----------------
\                                     2.1      2.0      2.1      2.0      2.1      2.0
================================  =======  =======  =======  =======  =======  =======
Register clock pins                 6,039    5,721   13.564   12.422   15.174   13.890
Register data and outputs           6,039    5,721    3.429    3.068    3.856    3.451
Clock tree buffers and inverters      706      870   12.530   11.537   14.040   12.922
Clock gates                            35       15    0.178    0.087    0.200    0.097
Combinational logic                35,088   34,513   21.851   23.575   24.568   26.506
Hold-repair cells                   1,562    1,206    0.393    0.317    0.442    0.357
Spare cells and ties                  456      456    0.074    0.074    0.083    0.083
SRAMs, Liberty                         10       10   15.707   33.239   17.650   37.377
Total, Liberty                                       67.726   84.319   76.014   94.682
With the SRAM adder                                 117.726  134.319  126.014  144.682
================================  =======  =======  =======  =======  =======  =======

The SRAM port clocks draw 15.44 mW at 80 MHz (9.28 mW on ``clk0`` and
6.16 mW on ``clk1``), against 32.87 mW in 2.0, and 17.36 mW at 90 MHz
against 36.98 mW. The standard cells draw 0.94 mW more at 80 MHz than in 2.0
(52.02 against 51.08 mW). The registers and their clock tree draw more, with
318 more registers, 20 more gates and 356 more hold-repair cells, and the
combinational logic draws less.

9 Long-life results
===================

The long-life grade is applied in the constraints as the derates listed
below. Both grades are signed off with them, and each corner with its own.
The late cell derate at the slow corner is 5% OCV plus 8% aging.

============== ============ ============ ===========================
Corner         Cells        Nets         SRAMs (typical view only)
============== ============ ============ ===========================
ss_100C_1v60   1.13 / 0.95  1.05 / 0.95  1.18 / 0.90
tt_025C_1v80   1.05 / 0.95  1.05 / 0.95  1.10 / 0.90
ff_n40C_1v95   1.05 / 0.95  1.05 / 0.95  1.10 / 0.90
============== ============ ============ ===========================

Setup and hold close under these derates in both modes, at every corner and
at both grades. The worst slacks of run 026 are listed below, in ns. Hold
counts the removal checks of the reset synchronizers' outputs as well. Hold
and mode ``shift`` do not depend on the core period, so their figures are
the same at both grades. At 90 MHz the worst setup path at ss in mode
``func`` runs from ``u_regs.shadow_q[8]`` to
``u_tiles.u_request.prefetch_valid``. At 80 MHz it runs from read port 0 of
bank 3 (``u_tiles.g_bank[3].u_bank.u_macro``, launched on the falling edge)
to ``u_resampler.window[2][4]``, so that figure is an estimate, and the path
from ``u_regs.shadow_q[8]`` follows at +1.716 ns. The worst hold check at tt
and ff in mode ``func`` is the removal check at ``u_regs.current[89]`` after
the ``reg_rst_n`` synchronizer, and at ss the scan data input of
``u_proj.p2_y[29]``.

====== ============== ============= ============= ========== ==========================
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold       Release 2.0, setup 80 and
                                                             90 MHz, hold
====== ============== ============= ============= ========== ==========================
func   ss_100C_1v60   +1.407        +0.327        +0.197     +1.543, +0.201, +0.297
func   tt_025C_1v80   +3.511        +2.709        +0.147     +3.603, +2.694, +0.189
func   ff_n40C_1v95   +4.309        +3.142        +0.082     +4.341, +3.138, +0.089
shift  ss_100C_1v60   +15.010       +15.010       +0.197     +14.496, +14.496, +0.297
shift  tt_025C_1v80   +17.261       +17.261       +0.173     +17.353, +17.353, +0.189
shift  ff_n40C_1v95   +18.059       +18.059       +0.083     +18.091, +18.091, +0.089
====== ============== ============= ============= ========== ==========================

Hold was repaired at each corner with that corner's own derates. The routed
netlist holds 1,562 cells named ``hold*``. Of the cells in the flow's
hold-repair lists, 1,496 added cells (6,638.9 um2) and 93 resized cells
(670.6 um2) remain, against 1,163 and 70 in release 2.0. None of them lies
on a path within 0.5 ns of the worst setup slack at 90 MHz (697 paths to 211
endpoints, ``build/cons/hold_cells.log`` of ``make report-hold-cells`` on
the build of run 026). From release 2.1 the flow's stages time on the
sign-off's extraction (run 024), so the ECO stage read the sign-off's +0.327
ns of setup and repaired nothing, where in 2.0 it read -0.007 ns and added
316 hold cells.

Each cell named ``hold*`` is given the class of the paths that it delays,
as run 023 defines them. Scan shift cells end at a scan flop's SCD or SCE
pin, port cells reach an output port or have their worst hold path start at
an input port, and the rest are functional. A cell that serves several
classes is counted once, under the first of these that it serves (109
cells in run 026 and 81 in run 021). The cells of both releases are listed
below by the stage whose hold-repair list names them.

==============================  ===  ======  ===  ====  ===  ======  ===  ====
Class                           Run 026 (2.1)           Run 021 (2.0)
------------------------------  ----------------------  ----------------------
\                               cts  groute  eco  none  cts  groute  eco  none
==============================  ===  ======  ===  ====  ===  ======  ===  ====
Scan shift, hop across leaves    73     732    0     1   39     333  160     0
Scan shift, from ``scan_in``      7       2    0     0    2       6    0     2
Scan shift, to SCE pins           0       6    0     0    0       0    0     0
Port                            142     164    0     4  116     131   50     0
Functional                       83     343    0     5   72     189  106     0
Total                           305   1,247    0    10  229     659  316     2
==============================  ===  ======  ===  ====  ===  ======  ===  ====

In all, run 026 holds 1,562 such cells (821 scan shift, 310 port, 431
functional) and run 021 holds 1,206 (542, 297, 367). The rise comes from
clock tree synthesis (305 against 229) and above all from global route
(1,247 against 659), most of it on scan hops between flops on different
leaf nets of the tree. Its cause has not been analysed. The hold-repair
cells draw 0.39 mW at tt and 80 MHz (section 8).

The grade also asks for every clock trunk net, from each root up to the
inputs of the last buffer level, to be routed on met3 and met4 at double
the default width and spacing (0.6 um and 0.6 um). In run 026 all 321 trunk
nets carry this rule (``clock_trunk``), and the project's clock trunk check
on the routed DEF passes (``build/cons/check_clock_trunk.log``). Besides each
piece's rule and width, the check measures the drawn distance from each
trunk segment to the nearest shape of another net on the same layer, as the
specification describes in section 9.2. Its result is listed below.

============================== ============================== ==============================
Item                           Run 026                        Run 021
============================== ============================== ==============================
Trunk nets checked             321 (422 leaf nets aside)      269 (618 leaf nets aside)
Carrying ``clock_trunk``       321                            269
Segments checked               5,541, over 76.6 mm of wire    5,618, over 77.9 mm of wire
Pin-access stubs left out      2,306                          2,503
Items off the rule             0                              0
Unrouted                       0                              0
Segments drawn closer than     0 (least 0.600 um on met3      not measured
twice the spacing              and on met4)
Check                          PASS                           PASS
============================== ============================== ==============================

A stub is a wire that lies wholly within 3 um of one of the net's own pins.
Each trunk net leaves the pins of its buffers on met1 and met2 at the default
width before it reaches met3 and met4, so the stubs are not held to the
rule. The least drawn distance equals twice the layer spacing and is found
at 11 segments on met3 and 17 on met4. Macro obstructions are not measured.

Once the tree is built, each tree cell on a trunk net is mirrored where that
turns its input pin toward its driver and its output pin toward its loads
(321 cells at the tree stage and 1 after global route). Detailed route then
left 1 trunk net with 5 pieces off the rule. Trunk repair, which from
release 2.1 also tries shifts of 16 and 32 sites either way and a move one
row up or down, shifted its buffer by 16 sites, which left 4 pieces, and
then mirrored it, after which no trunk net was off the rule
(``build/flow/reports/droute_trunks.rpt``). The net is listed below.

============================ ====== ======================================= ===========================
Net                          Pieces Place (um)                              Buffer moved
============================ ====== ======================================= ===========================
``clknet_8_3_0_core_clk``    5      x 822.48 to 826.16,                     ``clkbuf_9_5__f_core_clk``
                                    y 1944.22 to 1944.61
============================ ====== ======================================= ===========================

The ECO stage lists any trunk net still off the rule, and in run 026 it
listed none. The router writes any piece where it could not keep the rule's
spacing as a taper at the default width, which the check counts as narrower
than the rule. The sign-off's own routing check holds nets with a
non-default rule to the LEF's spacing, not to the rule's, so the double
spacing is measured on the drawn layout by the project's check alone.

10 Spare cells
==============

A field of 384 spare cells in 24 groups of 16, with 72 tie cells, serves a
metal-only change after tape-out. In run 026 every spare cell and every
tie cell is free. The contents of each group are listed below, with the
index N that each cell carries in its name.

=============== ======= ======== =============================================
Cell            Count   N        Use
=============== ======= ======== =============================================
``conb_1``      3       0 to 2   Tie cells of the group
``nand2_2``     4       3 to 6   Any gate, with the inverters
``nor2_2``      2       7, 8
``inv_2``       2       9, 10
``and2_2``      1       11
``or2_2``       1       12
``xor2_1``      1       13       Comparators
``mux2_2``      1       14       Selects
``a21oi_2``     1       15       Complex gate
``o21ai_2``     1       16       Complex gate
``buf_4``       1       17       Repeater for a longer wire
``sdfxtp_1``    1       18       Scan flop on ``core_clk``, or on
                                 ``reg_clk`` in group 22
=============== ======= ======== =============================================

Each instance is named ``spare_GG_CELL_N``, with ``GG`` the group (00 to
23, row by row from the south-west), for example ``spare_05_sdfxtp_1_18``. An
ECO script finds a cell by that name. Every spare input is tied low through
the group's tie cells (nets ``spare_GG_conb_1_N_low``) and every output is
left open. The flops' clock pins sit on leaf nets of the clock trees, so a
change can use them without touching a tree, and their scan inputs are
tied, so they belong to no chain. The gates and flops are fixed in place,
and the tie cells are legalized beside them.

The groups stand on a grid of four columns by six rows over the centre
column. Two of them are moved at placement to where a late change is most
likely, as ``build/flow/logs/place.log`` records. Group 06 stands at the
centre of the output packer's cells (group 07 in release 2.0), and group 22
at the centre of the register file's read data registers. The flop of group
22 is on a leaf net of the ``reg_clk`` tree, and the other 23 spare flops
are on leaf nets of the ``core_clk`` tree. The extents of the groups in the
DEF of run 026 are listed below, in um.

======= ====================== ====================== ===============================
Group   x                      y                      Note
======= ====================== ====================== ===============================
00      830.30 to 884.58       261.12 to 266.56
01      983.94 to 1039.14      261.12 to 266.56
02      1139.42 to 1191.40     258.40 to 266.56
03      1292.60 to 1351.02     261.12 to 266.56
04      829.84 to 887.34       682.72 to 688.16
05      984.86 to 1039.60      680.00 to 688.16
06      1196.92 to 1252.58     745.28 to 750.72       At the output packer
07      1292.60 to 1345.04     682.72 to 688.16
08      830.30 to 885.04       1101.60 to 1107.04
09      983.94 to 1042.36      1101.60 to 1107.04
10      1137.58 to 1194.62     1101.60 to 1107.04
11      1292.60 to 1345.96     1101.60 to 1107.04
12      829.84 to 887.34       1520.48 to 1525.92
13      984.86 to 1039.60      1517.76 to 1525.92
14      1138.50 to 1195.54     1520.48 to 1525.92
15      1292.60 to 1345.04     1520.48 to 1525.92
16      830.76 to 887.34       1936.64 to 1944.80
17      983.02 to 1039.60      1936.64 to 1944.80
18      1139.42 to 1195.54     1936.64 to 1944.80
19      1292.60 to 1345.04     1939.36 to 1944.80
20      829.84 to 885.04       2358.24 to 2366.40
21      982.56 to 1038.68      2360.96 to 2366.40
22      1169.32 to 1225.44     2235.84 to 2244.00     At the read data registers,
                                                      flop on ``reg_clk``
23      1290.30 to 1349.64     2358.24 to 2366.40
======= ====================== ====================== ===============================

11 Software rules
=================

A map wider than one strip is issued as one start command per strip
(interface document, section 6.2). The output of each start is in row
order. A new image needs KEEP_TILES at 0, and a terrain patch that changed
needs LOAD_TERRAIN at 1. The first start after a core reset reloads the
terrain in any case.

12 Extraction of the hand-off views
===================================

The hand-off views are written by ``make views`` from the database after the
ECO and antenna stages, before the sign-off runs. In run 026 the antenna
stage found no failing pin and added no repeater. Layout, abstract and
netlists carry no parasitics. The SPEF of each corner is extracted the way
the sign-off extracts it. ``openroad`` reads the routed DEF with the cell and
SRAM LEFs and extracts it with the kit's rules of the corner
(``rules.openrcx.sky130A.max``, ``nom`` and ``min.calibre``) and the kit's
resistance of each cut. From release 2.1 the flow's detailed route, ECO
and antenna stages time on the same extraction (run 024). The Liberty
models and the reference pins of the SDC are built on that SPEF, so that the models reproduce the
timing of the SPEF that comes with them. The source of each view is listed
below.

=============================== ======================================= ==========================================
View                            Source                                  Reason
=============================== ======================================= ==========================================
``orw_engine.gds``              GDS of the ECO stage                    The layout that sign-off checked for DRC
                                                                        and LVS
``orw_engine.lef``              Abstract of the ECO database            Outline, pins and obstructions only
``orw_engine.v``,               Netlist of the ECO database             Connectivity only, matched to the
``orw_engine_power.v``                                                  sign-off's LVS netlist
``orw_engine.CORNER.spef``      Sign-off's extractor on the routed      The parasitics that sign-off times
                                DEF, kit rules of the corner
``orw_engine.CORNER.lib``       Timing model on the SPEF of the same    Model and SPEF must agree
                                corner, ``func`` constraints
``orw_engine_func_80mhz.sdc``,  Committed constraints written on the    The register nearest the mean clock
``orw_engine_func_90mhz.sdc``,  ss_100C_1v60 SPEF, the functional ones  arrival, which each budget counts from,
``orw_engine_shift.sdc``        at each grade's period                  depends on the wires
=============================== ======================================= ==========================================

Release 1.0 took the SPEF from the router's own extraction, which gave 5.6%
more capacitance than the sign-off's at ss_100C_1v60. In run 026 both SPEF
sets hold the same 45,918 nets by the same names, and the hand-off files
equal the sign-off's line for line but for the date in the header. The total
capacitance of each is listed below.

============== ================= ================= =========
Corner         Hand-off (pF)     Sign-off (pF)     Ratio
============== ================= ================= =========
ss_100C_1v60   537.59            537.59            1.000
tt_025C_1v80   492.84            492.84            1.000
ff_n40C_1v95   444.85            444.85            1.000
============== ================= ================= =========

The reference pin of the hand-off SDC for the ``core_clk`` budgets differs
from the one that the sign-off picks at ss_100C_1v60, ``u_proj.d1_x[3]``
against ``u_height.h1_e[71]``, and both take ``u_regs.current[489]`` for the
``reg_clk`` budgets. The port slacks at ss agree within 0.8 ps. The sign-off
picks its reference pins again at each corner, while the hand-off SDC keeps
those of ss, so the port slacks of the views differ from the sign-off's by
up to 29 ps at tt and 30 ps at ff, at either grade. The worst slacks of the
views against the sign-off, as ``make check-views`` gave them for run 026
with each corner's own derates, are listed below.

=========================================== ======== =========== =========== ==========
Figure (mode ``func``)                      Grade    Views (ns)  Sign-off    Difference
=========================================== ======== =========== =========== ==========
Worst setup slack, ss_100C_1v60             80 MHz   +1.407      +1.407      0.000
Worst hold slack, ss_100C_1v60              80 MHz   +0.197      +0.197      0.000
Worst setup slack, ff_n40C_1v95             80 MHz   +4.309      +4.309      0.000
Worst hold slack, ff_n40C_1v95              80 MHz   +0.082      +0.082      0.000
Worst setup slack, ss_100C_1v60             90 MHz   +0.327      +0.327      0.000
Worst hold slack, ss_100C_1v60              90 MHz   +0.197      +0.197      0.000
Worst setup slack, ff_n40C_1v95             90 MHz   +3.172      +3.142      +0.030
Worst hold slack, ff_n40C_1v95              90 MHz   +0.082      +0.082      0.000
=========================================== ======== =========== =========== ==========

At 90 MHz the sign-off's worst setup path at tt and ff is a pass-through
input (``trk_in_data[76]`` at tt and ``trk_in_data[65]`` at ff, into
``u_pass.stage1_data``), whose budget in the views counts from the reference
pin of ss, so the views are 30 ps optimistic for setup at ff (29 ps at tt).
At 80 MHz the worst setup paths start at an SRAM read port and agree
exactly. The worst hold check at tt and ff is the removal check at
``u_regs.current[89]`` at both grades, and the views read it exactly. With
the slow corner's derates that the SDC files carry, the views read lower
than the sign-off at tt and ff (at ff_n40C_1v95 and 80 MHz, setup +4.116 ns
and hold +0.004 ns), which is why section 1 asks a chip team to replace
those lines. Each Liberty model reproduces the flat timing of its own SPEF
within 8.6 ps at every port checked. A chip team that times the block flat
should read the hand-off SPEF with the hand-off SDC of its grade, so that its
figures agree with the models. The sign-off's own SPEF of run 026 is written
with the sign-off output of each grade (``parasitics/CORNER.spef``).

13 Compact derivative
=====================

The compact derivative of release 3.0 is the same block, with the same
netlist, ports, pin sides, registers, clocks, port budgets, resets, test
modes and limits, on a smaller die. Its hand-off views are those of the
46% outline, built in ``build/compact/handoff/`` by the same rules: GDS,
routed netlist with and without power pins, LEF, Liberty and SPEF for each
corner, and SDC for each mode and grade. The figures of this section come
from the compact build of run 032 (sources of commit ``6a36fa9``), its
sign-off runs (``orw_engine_compact`` and ``orw_engine_compact_90``) and the
project's power and IR scripts on them.

13.1 Outline and pins
---------------------

The die is 1993.18 x 2230.40 um (4.446 mm2) with its origin at (0, 0), and
the core 1972.94 x 2208.64 um with its origin at (10.12, 10.88). The macros
stand as the specification's section 8.7 gives, with H0 and H1 in the
centre column on the south edge. Every pin is placed from the pin plan
``flow/pins/compact.pins``, written by ``scripts/pin_plan.py`` from the
compact floorplan, and the placed-design check holds each pin to it. The
pins are listed below by edge.

======== ============================================= ===================== ==========================
Edge     Pins, in order along the edge                 Span (um)             Layer, pitch
======== ============================================= ===================== ==========================
North    ``fill_data[63:0]``, ``fill_ready``,          815.8 to 1176.5       met2, 1.84 um
         ``fill_valid``, the clock, reset, scan and
         test ports, the register port, the tile
         request port, each bus from bit 0
South    ``pix_data[31:0]``, ``pix_ready``,            966.2 to 1027.0       met2, 1.84 um
         ``pix_valid``
West     ``trk_in_data[127:0]`` from the south, then   1620.8 to 1707.8      met3, 0.68 um
         ``trk_in_valid``
East     ``trk_out_data[127:0]`` and ``trk_out_valid``  1620.8 to 1707.8      met3, 0.68 um
         at the heights of their west partners
======== ============================================= ===================== ==========================

Each pass-through bit enters on the west edge and leaves on the east edge
at one height, all 128 bits and the valid bit. The exact place of each pin
is in ``orw_engine.lef`` of the compact views and in the pin plan.

13.2 Power and static IR drop
-----------------------------

The workload power of the compact layout at each corner is listed below, as
``make power`` gives it from each grade's sign-off activity, with the 5 mW
that the limits add for each SRAM.

================ =============== ================ ================
Corner           Supply          80 MHz (mW)      90 MHz (mW)
================ =============== ================ ================
tt_025C_1v80     1.80 V          117.69           125.97
ss_100C_1v60     1.60 V          107.87           114.92
ff_n40C_1v95     1.95 V          124.01           133.06
================ =============== ================ ================

The static IR drop with the supplies at the met5 strap ends on the west
and east edges is listed below, from ``make power-ir``. The sign-off's own
figure at tt_025C_1v80 is 3.17 mV (80 MHz) and 3.50 mV (90 MHz).

================ ======================== ========================
Corner           80 MHz                   90 MHz
================ ======================== ========================
tt_025C_1v80     3.17 mV, 0.176%          3.50 mV, 0.194%
ff_n40C_1v95     3.20 mV, 0.164%          3.54 mV, 0.181%
================ ======================== ========================

13.3 Timing
-----------

The worst slacks of the compact layout at sign-off are +1.451 ns of setup
at 80 MHz and +0.540 ns at 90 MHz (ss_100C_1v60), and +0.079 ns of hold at
ff_n40C_1v95. Its views were checked against both of its sign-offs as in
section 12, with 256 items passed for each grade.
