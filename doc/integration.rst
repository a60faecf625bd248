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
registers and transfer rules are in the interface document. Each SRAM port
has its own clock gate, which stops the port's clock in a cycle in which it
would read its last word again (specification, sections 4.1 to 4.3).

Release 3.1 lays the 46% outline out again on the RTL and netlist of
release 3.0. The macros keep their places, every pin is placed from a pin
plan, the output packer is held to a band at the south edge, and the scan
chains are ordered by clock-tree leaf (specification, sections 8.2, 8.3 and
8.6). Sections 1 to 12 give the 46% outline, and section 13 gives the
compact derivative of release 3.0, which is not laid out again. Section 14
gives the wide-bank derivative of release 4.0, the same RTL built with the
define ``ORW_WIDE_BANKS``, whose eight image banks are
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, on an outline of its own.

The figures of the new layout in sections 1 and 3 to 12 come from the
build of run 038 (sources of commit ``0370bd6``), unless the text names
another source. They were read from its routed layout, its hand-off views
and its two sign-off runs (``signoff/orw_engine.toml`` at 80 MHz and
``signoff/orw_engine_90.toml`` at 90 MHz), or measured on that build's
sign-off netlist, SPEF and constraints by the project's own make targets
and timer sessions, as each section says. Where a figure depends on the
period, it is given for both grades. The figures of release 2.1 (run 026,
the layout that release 3.0 kept) are quoted beside them where a table
compares. Older releases are in ``runs/``. Timing, power and IR figures
that involve the SRAMs are estimates, because the SRAMs have a typical view
only.

On the first build of run 038 each grade passed 29 of its 30 applicable
sign-off checks, among them timing, electrical, clocks, power, IR drop, DRC,
LVS, antennas, equivalence and mutants, and failed the record check alone,
whose figures file (``runs/signoff.csv``) still held those of release 3.0.
Four further checks do not apply to this configuration. Of the project's
own checks, the clock trunk check failed on two trunk ends drawn too close
(section 9). Detailed route's trunk count now takes in such ends, trunk
repair mirrored one tree cell of each net, and the check passes on the
release layout (commit ``a61e1d5``). Its setup, hold, power, wire length and
cell area were recorded at both grades and equal those of the first build.
The other figures of this datasheet were not measured again on the release
layout. The other checks and reports that this datasheet quotes pass, and
each section names the ones it used. The scan-shift and four-state
simulations and ``signoff run --release`` were not run for this datasheet.
Sections 6 and 11 and the derates of section 9 hold no figure of the
layout.

The main figures of the layout are listed below.

============================ ============================ ============================
Figure                       Release 3.1 (run 038)        Release 2.1 (run 026)
============================ ============================ ============================
Logic cells, buffers and     33,950                       33,950
ties aside
Standard cells, fill and     44,662 (456,064 um2)         43,916 (456,811 um2)
taps aside
Registers                    6,039 (4,968 on              6,039 (4,968 on
                             ``core_clk``, 1,071 on       ``core_clk``, 1,071 on
                             ``reg_clk``)                 ``reg_clk``)
Clock gates                  35 (20 on SRAM ports)        35 (20 on SRAM ports)
Clock tree buffers and       760                          706
inverters
Hold-repair cells            702                          1,562
(``hold*``)
SRAM macros                  10                           10
Signal wire                  3,106 mm                     3,060 mm
============================ ============================ ============================

Each grade of each layout is signed off by its own configuration, as
listed below.

============================ ================== ======== ========
Configuration                Layout             Grade    Section
============================ ================== ======== ========
``orw_engine``               46% outline        80 MHz   1 to 12
``orw_engine_90``            46% outline        90 MHz   1 to 12
``orw_engine_compact``       Compact outline    80 MHz   13
``orw_engine_compact_90``    Compact outline    90 MHz   13
``orw_engine_wide``          Wide-bank outline  80 MHz   14
``orw_engine_wide_90``       Wide-bank outline  90 MHz   14
============================ ================== ======== ========

The hand-off views are written by ``make views`` into ``build/handoff/``
from the database after the ECO and antenna stages. The derivatives' views
are written by the same target with ``OUTLINE=compact`` or
``OUTLINE=wide`` into ``build/compact/handoff/`` and
``build/wide/handoff/``, under the same file names. The files are listed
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
On the views of run 038 it gave 256 passed and 0 failed against the 80 MHz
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
supply grid. In run 038 the signal wire was 1,044 mm on met1, 983 mm on met2,
607 mm on met3, 471 mm on met4 and none on met5 (3,106 mm in all, against
3,060 mm in run 026), and the sign-off found no signal net above met4 and no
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
all 382 strap ends, at 1.80 V, with the power of section 8 (117.5 mW at 80
MHz and 125.8 mW at 90 MHz, about 65 mA and 70 mA). The SRAMs count with the
power that their Liberty views give plus 5 mW each from the sign-off limits.
The results of run 038 are listed below, against a limit of 3% per rail.
The average is the one that the IR report gives. The figures are estimates,
because the SRAM power is.

======== ======== ============ ============ =========== ================================
Net      Grade    Worst drop   Average      Share       Worst place (um)
======== ======== ============ ============ =========== ================================
``VPWR`` 80 MHz   2.53 mV      1.66 mV      0.141%      ``rebuffer15912`` at
                                                        (1049.03, 1264.80)
``VPWR`` 90 MHz   2.79 mV      1.82 mV      0.155%      The same
``VGND`` 80 MHz   2.48 mV      1.61 mV      0.138%      ``_55557_`` at
                                                        (1044.20, 1267.52)
``VGND`` 90 MHz   2.74 mV      1.76 mV      0.152%      The same
======== ======== ============ ============ =========== ================================

Release 2.1 gave 2.87 mV (0.159%) at 80 MHz and 3.17 mV (0.176%) at 90 MHz
on ``VPWR``, with the worst point at ``clkbuf_2_3_0_core_clk`` near
(1047.9, 1471.5). The drop falls by about 12% at about the same total
power, and the worst point lies 200 um further south. The logic of the
centre column now spreads over its south half as well (specification 8.6).
The drop map was not analysed further.

The project's own power-grid analysis (``make power-ir``) solves the same
grid with each instance's power at a corner, each SRAM with its 5 mW adder,
and reproduces the sign-off's typical figures (2.53 mV at 80 MHz and
2.79 mV at 90 MHz, ``build/power``). Its results for the typical corner, for
ff_n40C_1v95, the corner with the most power (section 8), and for
ss_100C_1v60 are listed below, the worst of ``VPWR`` and ``VGND``. These
are not sign-off figures.

========================  ======  ===============  ===============
Corner                    Supply  80 MHz           90 MHz
========================  ======  ===============  ===============
tt_025C_1v80              1.80 V  2.53 mV, 0.141%  2.79 mV, 0.155%
ff_n40C_1v95, most power  1.95 V  2.56 mV, 0.131%  2.82 mV, 0.145%
ss_100C_1v60              1.60 V  2.43 mV, 0.152%  2.67 mV, 0.167%
========================  ======  ===============  ===============

The figures hold for a chip grid that feeds the strap ends on both edges
with negligible resistance of its own.

4 Clocks
========

``core_clk`` and ``reg_clk`` enter on the north edge and drive their own
trees. The clocks are asynchronous. The block synchronizes every crossing
itself, so the chip's constraints need no exception between its ports beyond
those in the block's SDC. Every input, the clocks included, is timed as
driven by a ``sky130_fd_sc_hd__buf_2``. At the slow corner the
``core_clk`` pin loads that driver with 11.3 fF and rises in 0.105 ns, and
the ``reg_clk`` pin with 11.0 fF and 0.102 ns, against 10.9 fF and 0.102 ns
for both in release 2.1 (path reports of the sign-off,
``timing/func/ss_100C_1v60/setup.rpt``).

The clock figures below come from ``make report-clock-tree`` on the 80 MHz
sign-off netlist and SPEF of run 038 (``build/cons/clock_tree``). They do
not depend on the period, so they hold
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
``core_clk`` ss_100C_1v60   3.89    5.03    4.48           0.38      -0.16 to +0.14
``core_clk`` tt_025C_1v80   2.17    2.60    2.39           0.19      -0.08 to +0.08
``core_clk`` ff_n40C_1v95   1.46    1.74    1.60           0.12      -0.05 to +0.05
``reg_clk``  ss_100C_1v60   2.41    2.94    2.67           0.08      none
``reg_clk``  tt_025C_1v80   1.33    1.53    1.43           0.05      none
``reg_clk``  ff_n40C_1v95   0.89    1.03    0.96           0.04      none
============ ============== ======= ======= ============== ========= ==============

The least ``core_clk`` delay at every corner is at
``u_tiles.g_bank[3].held_word1[4]``. The most is at
``u_regs.shadow_q[451]`` at ss, at ``clk0`` of the terrain memory
``u_height.u_h1.u_macro`` at tt and at
``u_resampler.vertical_product[3][8]`` at ff. The earliest SRAM clock pin
at ss is ``clk0`` of bank 2 and the latest ``clk1`` of bank 5. Early and
late arrival of one ``core_clk`` register differ by up to 0.79 ns at ss
because of the long-life derates. Against release 2.1 the ``core_clk``
register skew at ss rose from 0.28 to 0.38 ns and the mean arrival from
4.45 to 4.48 ns, and ``reg_clk`` arrives 0.40 ns later at ss. The worst
transition in the trees is 0.316 ns at ss (``clkbuf_2_0__f__00265_/A``,
``make check-clock-slew``, ``build/cons/clock_slew``), against 0.317 ns in
release 2.1 and the block's limit of 0.5 ns.

The trees hold 35 clock gates, 34 on ``core_clk`` and one on ``reg_clk``
(``u_regs.u_holding_gate``). Twenty of them gate the SRAM ports
(``u_port0_gate`` and ``u_port1_gate`` of each macro's ``u_clocks``), each
driving one SRAM clock pin, so the SRAM offsets above include a gate. All 35
open through their test enable, which ``test_mode`` drives, as the
scan-enable report of each corner confirms. The worst enable setup slacks
at ss_100C_1v60 in mode ``func``, from the timing of each grade's sign-off
(``timing/func/ss_100C_1v60/sta.tsv``), are listed below in ns.

================================== ============ ============
Gates                              80 MHz       90 MHz
================================== ============ ============
All 35 (``u_walker.u_w_gate``)     +2.153       +0.764
SRAM ports (port 1 of bank 2)      +2.636       +1.247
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
is listed below with its slack at each grade. The figures come from
``scripts/report_budget_slack.tcl``, a timer session on the sign-off
database and ss_100C_1v60 SPEF of run 038 (``layout/final.odb`` and
``parasitics/ss_100C_1v60.spef`` of each grade's sign-off output, which are
equal but for the date in the SPEF header), with the ``func`` constraints
and the slow corner's derates. The 80 MHz figures were timed on the
80 MHz sign-off output with ``CORE_PERIOD`` at 12.5 ns, and the 90 MHz
figures on the 90 MHz output at 11.111 ns. Locations are cell centres in
the database. For each port bit the worst path was taken, so an input that
reaches many registers is given by the one at the end of its worst path.
The worst path of every port bit ends at the same register at both grades.
For a bus the table gives the register array, the range of the cell
centres of those registers and the worst slack of all its bits. Where the
sign-off's reports list the same path, as they do for 420 of the 483 ports
that the session times, the session agrees with them within 0.5 ps at both
grades.

======================= === ============================= ============ ==================== ======== ========
Ports                   Dir Register                      Unit         Location (um)        Slack 80 Slack 90
                                                                                            MHz (ns) MHz (ns)
======================= === ============================= ============ ==================== ======== ========
``fill_valid``          in  ``u_fill.order_count[2]``     ``u_tiles``  (1378.4, 1655.1)     2.086    0.697
``fill_data[63:0]``     in  ``u_fill.queue_data[*]``      ``u_tiles``  x 740.4 to 1064.2,   2.485    1.096
                                                                       y 2509.2 to 2569.0
``fill_ready``          out ``u_fill.fill_ready``         ``u_tiles``  (1376.1, 1720.4)     3.310    1.921
``treq_ready``          in  ``u_fill.order_count[3]``     ``u_tiles``  (1388.5, 1652.4)     2.501    1.112
``treq_valid``          out ``u_request.treq_valid``      ``u_tiles``  (1366.0, 1739.4)     4.746    3.357
``treq_data[31:0]``     out ``u_request.treq_data[*]``    ``u_tiles``  x 1270.3 to 1430.4,  3.968    2.579
                                                                       y 1671.4 to 2604.4
``pix_ready``           in  ``credits[5]``                ``u_walker`` (1262.0, 1655.1)     2.512    1.123
``pix_valid``           out ``beats_held[0]``             ``u_out``    (1168.6, 156.4)      4.980    3.591
``pix_data[31:0]``      out ``read_index[*]``             ``u_out``    x 1139.0 to 1156.7,  3.173    1.784
                                                                       y 151.0 to 153.7
``trk_in_valid``        in  ``stage1_valid``              ``u_pass``   (167.2, 1116.6)      2.814    1.425
``trk_in_data[127:0]``  in  ``stage1_data[*]``            ``u_pass``   x 14.9 to 205.4,     2.457    1.068
                                                                       y 1010.5 to 1122.0
``trk_out_valid``       out ``stage2_valid``              ``u_pass``   (1920.3, 1113.8)     3.580    2.191
``trk_out_data[127:0]`` out ``stage2_data[*]``            ``u_pass``   x 1918.4 to 2104.3,  3.196    1.807
                                                                       y 1010.5 to 1116.6
``reg_req``             in  ``rdata_q[9]``                ``u_regs``   (1255.1, 1894.5)     14.825   14.825
``reg_write``           in  ``rdata_q[9]``                ``u_regs``   (1255.1, 1894.5)     14.781   14.781
``reg_addr[7:0]``       in  ``rdata_q[*]``                ``u_regs``   x 1210.5 to 1274.4,  14.482   14.482
                                                                       y 1891.8 to 1992.4
``reg_wdata[31:0]``     in  ``current[*]`` (31 bits),     ``u_regs``   x 1107.0 to 1449.2,  16.610   16.610
                            the clock gate                             y 1717.7 to 2008.7
                            ``u_holding_gate``
``reg_ack``             out ``ack_q``                     ``u_regs``   (1070.0, 2242.6)     21.215   21.215
``reg_rdata[31:0]``     out ``rdata_q[*]``                ``u_regs``   x 1067.0 to 1309.4,  20.402   20.402
                                                                       y 1837.4 to 2234.5
======================= === ============================= ============ ==================== ======== ========

``fill_valid`` into ``u_tiles.u_fill.order_count[2]`` is the worst port
path at both grades, as the worst path of release 2.1 (into
``u_tiles.slot_state[6]``) was, at the same slack. The 128 data registers
of the fill queues take ``fill_data`` straight from the port and are held
near the fill pins by a placement region, so the 64 of them that end the
worst paths lie 50 to 110 um from the north edge. ``pix_data`` leaves
``u_out`` through the read multiplexer of the output buffer, selected by
``read_index``, and the output packer stands within 160 um of the south
pins. ``pix_valid`` is decoded from the count of held beats
(``beats_held``). Every other output comes straight from its register. The
register port's worst input paths end at read data registers
(``rdata_q``) 627 to 728 um below the north pins. The worst
setup path of the block at sign-off is internal (section 9).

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
on ``reg_clk``, and no chain crosses clocks. The lengths and ends were read
from the 80 MHz sign-off netlist of run 038 by
``scripts/report_scan_chains.py`` (``build/scan/chains.log``), which
follows each ``scan_in`` through the flops' scan inputs and outputs and the
buffers and inverters between them, and the pin positions from the
sign-off DEF. The lengths agree with the placed-design check that the build
ran on its placed DEF. The scan-shift simulation was not run on this build. Together the chains hold all 6,039 registers of the
block, among them the word registers and held flags of the SRAM ports and
the validity flop of the pixel floor (``u_resampler.f_ok``). The 24 spare
flops belong to no chain. Each chain is ordered by clock-tree leaf, so its
first and last flops differ from those of release 2.1.

===== ============ ====== ============== =============== ===================================== ====================================
Chain Clock        Flops  ``scan_in``    ``scan_out``    First flop                            Last flop
                          x (um)         x (um)
===== ============ ====== ============== =============== ===================================== ====================================
0     ``core_clk`` 709    981.87         1003.95         ``u_proj.u_fold.folded[6][2]``        ``u_proj.p1_term_x[0]``
1     ``core_clk`` 710    984.63         1006.71         ``u_walker.e_row[95]``                ``u_tiles.u_fill.queue_data[86]``
2     ``core_clk`` 710    987.39         1009.47         ``u_tiles.u_fill.queue_data[119]``    ``u_tiles.u_fill.queue_data[118]``
3     ``core_clk`` 709    990.15         1012.23         ``u_tiles.u_fill.queue_data[124]``    ``u_tiles.u_request.treq_data[12]``
4     ``core_clk`` 710    992.91         1014.99         ``u_tiles.u_fill.terrain_data[36]``   ``u_height.h1_fu[6]``
5     ``core_clk`` 710    995.67         1017.75         ``u_tiles.u_request.treq_data[14]``   ``u_walker.e[82]``
6     ``core_clk`` 710    998.43         1020.51         ``u_regs.shadow_q[241]``              ``u_tiles.u_fill.order_parity_q[5]``
7     ``reg_clk``  1,071  1001.19        1023.27         ``u_regs.holding_q[344]``             ``u_regs.rdata_q[0]``
===== ============ ====== ============== =============== ===================================== ====================================

Both clocks shift at 40 ns (25 MHz), with the port budgets of section 5.
Chain 7 sets the length of a load, 1,071 shift cycles or 42.84 us.

``scan_en`` is timed in mode ``shift`` to all 6,039 flops through a tree of
493 nets (501 in release 2.1). It has one input budget, 16.0 ns against
``core_clk``. Its 1,071 pins on chain 7 are timed from that launch into
``reg_clk``, setup and hold, because in ``shift`` both clocks come from the
tester at 40 ns. The figures of ``make report-scan-enable`` on the 80 MHz
sign-off netlist and SPEF of run 038 (``build/cons/scan_enable``) are listed
below, the worst over all pins. The data transition limit is 1.0 ns.

============== ============ ========== ============ =====================================================
Corner         Setup (ns)   Hold (ns)  Slew (ns)    Worst pins
============== ============ ========== ============ =====================================================
ss_100C_1v60   +18.484      +0.460     0.495        Setup ``u_regs.holding_q[20]``, hold
                                                    ``u_regs.shadow_q[296]``, slew
                                                    ``u_pass.stage2_data[81]``
tt_025C_1v80   +20.925      +0.428     0.298        As at ss
ff_n40C_1v95   +21.873      +0.261     0.232        As at ss
============== ============ ========== ============ =====================================================

Release 2.1 gave +18.322 ns of setup, +0.395 ns of hold and 0.522 ns of
slew at ss. At every corner all 35 clock gates open through their test
enable on ``test_mode``.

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
switching on the read data nets of idle ports. Glitch power is left out.
The results of the sign-off runs of run 038 are listed below, with those of
release 2.1 (run 026) beside them.

======================= ======= ======= ======= ======= ==================================
Part                    3.1, 80 3.1, 90 2.1, 80 2.1, 90 Note
                        MHz     MHz     MHz     MHz
                        (mW)    (mW)    (mW)    (mW)
======================= ======= ======= ======= ======= ==================================
Clock trees             12.6    14.2    12.7    14.2
Registers               16.8    18.8    17.1    19.1
Combinational logic     22.4    25.2    22.2    25.0
SRAMs                   65.7    67.6    65.7    67.6    Estimate, Liberty views plus 5 mW
                                                        each from the sign-off limits
Total                   117.5   125.8   117.7   126.0   Estimate
======================= ======= ======= ======= ======= ==================================

Over the run this is 132.8 uJ at 80 MHz and 126.4 uJ at 90 MHz, against
133.0 uJ and 126.6 uJ in release 2.1. Of the 67.5 mW (80 MHz) and 75.8 mW
(90 MHz) that the Liberty views give, 41.4 and 46.4 mW are internal, 26.0
and 29.2 mW switching, and 0.11 mW leakage at both. At 1.80 V the totals are
about 65 mA and 70 mA.

The project's own power script (``make power``, ``build/power``) times every
instance on the sign-off's layout, parasitics and workload activity at each
corner, and its typical total equals the sign-off's figure less the SRAM
adder at both grades. The same activity stands at every corner, and the
SRAMs keep their typical view at every corner, because the kit has no
corner view of these macros. Its figures for run 038 are listed below by kind, in mW. They are
not sign-off figures.

================================  =======  =======  =======  =======  =======  =======
Kind                              80 MHz                     90 MHz
--------------------------------  -------------------------  -------------------------
\                                      tt       ss       ff       tt       ss       ff
================================  =======  =======  =======  =======  =======  =======
Register clock pins                13.564   10.405   15.712   15.175   11.638   17.578
Register data and outputs           3.162    2.651    3.557    3.556    2.969    4.000
Clock tree buffers and inverters   12.455   10.237   14.059   13.949   11.464   15.746
Clock gates                         0.187    0.146    0.231    0.210    0.164    0.259
Combinational logic                22.238   18.302   24.415   25.000   20.556   27.448
Hold-repair cells                   0.183    0.148    0.211    0.206    0.166    0.238
Spare cells and ties                0.074    0.058    0.086    0.083    0.065    0.097
SRAMs, Liberty                     15.682   15.685   15.681   17.622   17.624   17.620
Total, Liberty                     67.545   57.632   73.952   75.801   64.647   82.986
With the SRAM adder               117.545  107.632  123.952  125.801  114.647  132.986
================================  =======  =======  =======  =======  =======  =======

The corners are tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95. The fast corner
draws the most power at both grades, and its IR drop is given in section 3.
At tt the totals split into 41.386 mW internal, 26.048 mW switching and
0.112 mW leakage at 80 MHz, and 46.439, 29.250 and 0.112 mW at 90 MHz. The
typical figures of release 2.1 from the same script (run 026) are listed
below beside those of 3.1, in mW.

================================  =======  =======  =======  =======  =======  =======
Kind                              Cells             80 MHz            90 MHz
--------------------------------  ----------------  ----------------  ----------------
\                                     3.1      2.1      3.1      2.1      3.1      2.1
================================  =======  =======  =======  =======  =======  =======
Register clock pins                 6,039    6,039   13.564   13.564   15.175   15.174
Register data and outputs           6,039    6,039    3.162    3.429    3.556    3.856
Clock tree buffers and inverters      760      706   12.455   12.530   13.949   14.040
Clock gates                            35       35    0.187    0.178    0.210    0.200
Combinational logic                36,613   35,088   22.238   21.851   25.000   24.568
Hold-repair cells                     702    1,562    0.183    0.393    0.206    0.442
Spare cells and ties                  456      456    0.074    0.074    0.083    0.083
SRAMs, Liberty                         10       10   15.682   15.707   17.622   17.650
Total, Liberty                                       67.545   67.726   75.801   76.014
With the SRAM adder                                 117.545  117.726  125.801  126.014
================================  =======  =======  =======  =======  =======  =======

The SRAM port clocks draw 15.44 mW at 80 MHz (9.28 mW on ``clk0`` and
6.16 mW on ``clk1``) and 17.36 mW at 90 MHz, as in release 2.1. The
standard cells draw 0.16 mW less at 80 MHz than in release 2.1 (51.86
against 52.02 mW). The hold-repair cells draw 0.21 mW less, with 860 fewer
cells, and the combinational logic 0.39 mW more.

9 Long-life results
===================

The long-life grade is applied in the constraints as the derates listed
below. Both grades are signed off with them, and each corner with its own.
The late cell derate at the slow corner is 5% OCV plus 8% aging.

============== ============ ============ ============
Corner         Cells        Nets         SRAMs
============== ============ ============ ============
ss_100C_1v60   1.13 / 0.95  1.05 / 0.95  1.40 / 0.90
tt_025C_1v80   1.05 / 0.95  1.05 / 0.95  1.10 / 0.90
ff_n40C_1v95   1.05 / 0.95  1.05 / 0.95  1.10 / 0.79
============== ============ ============ ============

The SRAMs have a typical view only. Their derates scale it by the process
and voltage factors of the kit's older 32 x 256 macro, whose views cover
ss, ff, 1.7 V and 1.9 V, and then take the cells' OCV and aging
(specification 7.4). The early derate at the slow corner and the late one
at the fast corner stay at 10% about typical. Release 3.1 gave them
1.18 / 0.90 at the slow corner and 1.10 / 0.90 at the others.

Setup and hold close under these derates in both modes, at every corner and
at both grades. The worst slacks of the sign-off runs of run 038 are listed
below, in ns, with those of release 2.1 (run 026) beside them. Hold counts
the removal checks of the reset synchronizers' outputs as well, whose worst
is +0.365 ns at ff. Hold and mode ``shift`` do not depend on the core
period, so their figures are the same at both grades. At 90 MHz the worst
setup path at ss in mode ``func`` runs from ``u_proj.p1_term_x[5]`` to
``u_proj.p2_x[31]``. At 80 MHz it runs from read port 1 of bank 5
(``u_tiles.g_bank[5].u_bank.u_macro``, launched on the falling edge) to
``u_resampler.window[1][21]``, so that figure is an estimate, and the path
from ``u_proj.p1_term_x[5]`` follows at +1.866 ns. The worst hold check at
ss and tt is the scan input ``scan_in[7]`` into ``u_regs.holding_q[344]``,
and at ff the path from ``u_proj.t_phase_x[0]`` to
``u_tiles.b_phase_x[0]``.

====== ============== ============= ============= ========== ==========================
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold       Release 2.1, setup 80 and
                                                             90 MHz, hold
====== ============== ============= ============= ========== ==========================
func   ss_100C_1v60   +1.299        +0.477        +0.250     +1.407, +0.327, +0.197
func   tt_025C_1v80   +3.497        +2.661        +0.204     +3.511, +2.709, +0.147
func   ff_n40C_1v95   +4.311        +3.110        +0.096     +4.309, +3.142, +0.082
shift  ss_100C_1v60   +14.482       +14.482       +0.250     +15.010, +15.010, +0.197
shift  tt_025C_1v80   +17.247       +17.247       +0.204     +17.261, +17.261, +0.173
shift  ff_n40C_1v95   +18.061       +18.061       +0.096     +18.059, +18.059, +0.083
====== ============== ============= ============= ========== ==========================

Hold was repaired at each corner with that corner's own derates. The routed
netlist holds 702 cells named ``hold*``, against 1,562 in release 2.1. Of
the cells in the flow's hold-repair lists, 651 added cells (2,989.1 um2) and
112 resized cells (909.6 um2) remain, against 1,496 and 93 in release 2.1.
None of them lies on a path within 0.5 ns of the worst setup slack at 90
MHz (3,292 paths to 477 endpoints, ``make report-hold-cells`` on the 90 MHz
sign-off netlist and SPEF of run 038, ``build/cons/hold_cells.log``). The
ECO stage repaired nothing.

Each cell named ``hold*`` is given the class of the paths that it delays,
as run 023 defines them. Scan shift cells end at a scan flop's SCD or SCE
pin, port cells reach an output port or have their worst hold path start at
an input port, and the rest are functional. A cell that serves several
classes is counted once, under the first of these that it serves (10 cells
in run 038 and 109 in run 026). The cells of both layouts are listed below
by the stage whose hold-repair list names them.

==============================  ===  ======  ===  ====  ===  ======  ===  ====
Class                           Run 038 (3.1)           Run 026 (2.1)
------------------------------  ----------------------  ----------------------
\                               cts  groute  eco  none  cts  groute  eco  none
==============================  ===  ======  ===  ====  ===  ======  ===  ====
Scan shift, hop across leaves     6      60    0     1   73     732    0     1
Scan shift, from ``scan_in``      2       6    0     3    7       2    0     0
Scan shift, to SCE pins           0       0    0     0    0       6    0     0
Port                             74     107    0     2  142     164    0     4
Functional                      128     312    0     1   83     343    0     5
Total                           210     485    0     7  305   1,247    0    10
==============================  ===  ======  ===  ====  ===  ======  ===  ====

In all, run 038 holds 702 such cells (78 scan shift, 183 port, 441
functional) and run 026 holds 1,562 (821, 310, 431). The fall is almost all
in scan shift, where the chains ordered by clock-tree leaf leave 67 cells
on hops across leaves against 806. The hold-repair cells draw 0.18 mW at tt
and 80 MHz (section 8).

The grade also asks for every clock trunk net, from each root up to the
inputs of the last buffer level, to be routed on met3 and met4 at double
the default width and spacing (0.6 um and 0.6 um). In run 038 all 277 trunk
nets carry this rule (``clock_trunk``). Besides each piece's rule and width,
the project's clock trunk check on the routed DEF (``make
check-clock-trunk``) measures the drawn distance from each trunk segment to
the nearest shape of another net on the same layer, as the specification
describes in section 9.2. Its results on the first build and on the release
layout are listed below.

============================== ======================== ======================== ========================
Item                           Run 038, first build     Run 038, release layout  Run 026
============================== ======================== ======================== ========================
Trunk nets checked             277 (520 leaf nets       277 (520 leaf nets       321 (422 leaf nets
                               aside)                   aside)                   aside)
Segments checked               6,045, over 86.2 mm      6,054, over 86.2 mm      5,541, over 76.6 mm
Pin-access stubs left out      2,296                    2,300                    2,306
Items off the rule             0                        0                        0
Unrouted                       0                        0                        0
Segments drawn closer than     2 (least 0.550 um on     0 (least 0.600 um on     0 (least 0.600 um on
twice the spacing              met3, 0.600 um on met4)  met3 and on met4)        met3 and on met4)
Check                          FAIL                     PASS                     PASS
============================== ======================== ======================== ========================

A stub is a wire that lies wholly within 3 um of one of the net's own pins.
Each trunk net leaves the pins of its buffers on met1 and met2 at the default
width before it reaches met3 and met4, so the stubs are not held to the
rule. Macro obstructions are not measured. In the first build the two close
segments each ended 0.550 um short of a segment of another trunk net on the
same met3 track, as listed below. Trunk repair mirrored
``clkbuf_3_1_0__00258_`` and ``clkbuf_leaf_9__00275_`` in the release
layout, which routed both nets again clear of the rule.

================================ ========================================= ================================
Trunk net                        Segment (um)                              Other trunk net
================================ ========================================= ================================
``clknet_0__00258_``             (1066.67, 2049.56) to (1079.92, 2050.16)  ``clknet_3_1_0__00258_``
``clknet_3_1__f__00275_``        (688.09, 1505.56) to (691.68, 1506.16)    ``clknet_3_1__f__00266_``
================================ ========================================= ================================

Once the tree is built, each tree cell on a trunk net is mirrored where that
turns its input pin toward its driver and its output pin toward its loads
(341 cells at the tree stage and none after global route, against 321 and
1 in run 026).

10 Spare cells
==============

A field of 384 spare cells in 24 groups of 16, with 72 tie cells, serves a
metal-only change after tape-out. In the 80 MHz sign-off netlist of run 038
no spare output is connected and every tie net of the groups reaches spare
cells only. The contents of each group are listed below, with the index N
that each cell carries in its name.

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
likely, as the placement log of the flow records. Group 02 stands at the
centre of the output packer's cells, in the packer band at the south edge
(group 06 in release 2.1), and group 18 at the centre of the register
file's read data registers (group 22 in release 2.1). The flop of group 18
is on a leaf net of the ``reg_clk`` tree, and the other 23 spare flops are
on leaf nets of the ``core_clk`` tree. The extents of the groups in the
routed DEF of run 038 are listed below, in um. Groups 06 and 22 take
their grid points, and every other group lies within 4 um of its place in
release 2.1.

======= ====================== ====================== ===============================
Group   x                      y                      Note
======= ====================== ====================== ===============================
00      830.30 to 884.58       261.12 to 266.56
01      983.94 to 1039.14      261.12 to 266.56
02      1071.34 to 1124.24     100.64 to 106.08       At the output packer
03      1292.60 to 1351.02     261.12 to 266.56
04      829.84 to 887.34       682.72 to 688.16
05      984.86 to 1039.60      680.00 to 688.16
06      1138.50 to 1195.54     682.72 to 688.16
07      1293.06 to 1345.04     680.00 to 688.16
08      828.46 to 885.04       1101.60 to 1107.04
09      983.02 to 1042.36      1101.60 to 1107.04
10      1137.58 to 1194.62     1098.88 to 1107.04
11      1291.22 to 1345.96     1101.60 to 1107.04
12      828.46 to 887.34       1520.48 to 1525.92
13      982.10 to 1039.60      1517.76 to 1525.92
14      1138.50 to 1195.54     1520.48 to 1525.92
15      1292.60 to 1345.04     1520.48 to 1525.92
16      829.84 to 887.34       1939.36 to 1944.80
17      982.56 to 1039.60      1939.36 to 1944.80
18      1194.62 to 1248.44     1958.40 to 1963.84     At the read data registers,
                                                      flop on ``reg_clk``
19      1292.60 to 1345.04     1939.36 to 1944.80
20      829.84 to 885.04       2360.96 to 2366.40
21      986.24 to 1038.68      2358.24 to 2366.40
22      1138.96 to 1192.32     2360.96 to 2366.40
23      1292.60 to 1349.64     2360.96 to 2366.40
======= ====================== ====================== ===============================

The reach of the field was measured by ``scripts/report_spare_reach.py`` on
the routed DEF of each layout. For every logic cell whose centre lies in the
centre column between the bank columns (x 485.66 to 1638.06 um), it takes
the Manhattan distance from the cell's centre to the nearest edge of the
nearest group's extent. Fill, tap, decap, antenna and tie cells, buffers,
delay cells, clock-tree buffers and inverters and the spare cells themselves
are left out. The results are listed below.

=============================== ============== ============== ============== ==============
Layout                          Logic cells    Median (um)    99th           Maximum (um)
                                                              percentile
                                                              (um)
=============================== ============== ============== ============== ==============
Release 3.1 (run 038)           38,276         156.4          467.1          566.2
Release 3.0 (run 033)           37,117         144.1          399.7          562.3
=============================== ============== ============== ============== ==============

The release 3.0 figures come from the routed DEF of the release 3.0 build
(run 033), which is the layout of run 026. In the new layout 38% of these
cells lie below y = 1,300 um, against 12% in release 3.0, and 36% lie west
of x = 780 um or east of x = 1,390 um, outside the outer group columns,
against 29%. The grid of groups is the same, so the median and the 99th
percentile grow.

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
ECO and antenna stages, before the sign-off runs. In run 038 the antenna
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
more capacitance than the sign-off's at ss_100C_1v60. In run 038 both SPEF
sets hold the same 46,645 nets by the same names, and the hand-off files
equal the sign-off's line for line but for the date in the header (compared
with ``diff`` after the header date was taken out). The total capacitance of
each is listed below, from the sign-off's report, and ``make check-views``
found the same totals.

============== ================= ================= =========
Corner         Hand-off (pF)     Sign-off (pF)     Ratio
============== ================= ================= =========
ss_100C_1v60   524.29            524.29            1.000
tt_025C_1v80   481.18            481.18            1.000
ff_n40C_1v95   436.03            436.03            1.000
============== ================= ================= =========

Release 2.1 had 537.59, 492.84 and 444.85 pF, so the new layout carries
2.5% less wire capacitance at ss.

The reference pin of the hand-off SDC for the ``core_clk`` budgets differs
from the one that the sign-off picks at ss_100C_1v60,
``u_proj.r2_depth_ok`` against ``u_proj.r2_error[21]``, and that of the
``reg_clk`` budgets too, ``u_regs.current[396]`` against
``u_regs.current[152]``. The port slacks at ss agree within 0.7 ps. The
sign-off picks its reference pins again at each corner, while the hand-off
SDC keeps those of ss, so the port slacks of the views differ from the
sign-off's by up to 12.8 ps at tt and 12.2 ps at ff at either grade, over
the 15 ports that the check compares. The worst slacks of the views against the
sign-off, as ``make check-views`` gave them for run 038 with each corner's
own derates, are listed below.

=========================================== ======== =========== =========== ==========
Figure (mode ``func``)                      Grade    Views (ns)  Sign-off    Difference
=========================================== ======== =========== =========== ==========
Worst setup slack, ss_100C_1v60             80 MHz   +1.2991     +1.2991     0.0000
Worst hold slack, ss_100C_1v60              80 MHz   +0.2505     +0.2499     +0.0006
Worst setup slack, ff_n40C_1v95             80 MHz   +4.3113     +4.3113     0.0000
Worst hold slack, ff_n40C_1v95              80 MHz   +0.0962     +0.0962     0.0000
Worst setup slack, ss_100C_1v60             90 MHz   +0.4768     +0.4768     0.0000
Worst hold slack, ss_100C_1v60              90 MHz   +0.2505     +0.2499     +0.0006
Worst setup slack, ff_n40C_1v95             90 MHz   +3.1226     +3.1104     +0.0122
Worst hold slack, ff_n40C_1v95              90 MHz   +0.0962     +0.0962     0.0000
=========================================== ======== =========== =========== ==========

The worst hold path at ss is the scan input ``scan_in[7]``, whose budget in
the views counts from the reference pin of the hand-off SDC, so the views
read it 0.6 ps high. At 90 MHz the sign-off's worst setup path at tt and ff
is the pass-through input ``trk_in_data[51]`` into
``u_pass.stage1_data[51]``, and for the same reason the views are 12 ps
optimistic for setup at ff (13 ps at tt). At 80 MHz the worst setup paths
start at an SRAM read port and agree exactly. The worst hold check at ff is
the path from ``u_proj.t_phase_x[0]`` to ``u_tiles.b_phase_x[0]`` at both
grades, and the views read it exactly.

With the slow corner's derates that the SDC files carry, the views read
lower than the sign-off at tt and ff (at ff_n40C_1v95 and 80 MHz, setup
+4.128 ns and hold +0.014 ns), which is why section 1 asks a chip team to
replace those lines. Each Liberty model reproduces the flat timing of its
own SPEF within 8.8 ps at every port checked, at either grade. A chip team that
times the block flat should read the hand-off SPEF with the hand-off SDC of
its grade, so that its figures agree with the models. The sign-off's own
SPEF of run 038 is written with the sign-off output of each grade
(``parasitics/CORNER.spef``).

13 Compact derivative
=====================

The compact derivative of release 3.0 is the same block, with the same
netlist, ports, pin sides, registers, clocks, port budgets, resets, test
modes and limits, on a smaller die. Its hand-off views are those of the
46% outline, built in ``build/compact/handoff/`` by the same rules: GDS,
routed netlist with and without power pins, LEF, Liberty and SPEF for each
corner, and SDC for each mode and grade. Release 4.0 closes the outline's
dead-end pockets beside H0 and H1 with soft blockages (run 041), so the
layout differs from that of release 3.0 while its die, macros and pins stay
as they were. The figures of this section come from that layout (run 041,
seed 1) and its sign-off runs in the release candidate's ``make signoff``
(run 046, ``orw_engine_compact`` and ``orw_engine_compact_90``). The power
figures at ss and ff are those of the project's power script on the
layout of run 032 and were not run again.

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

The workload power of the compact layout at each corner is listed below,
with the 5 mW that the limits add for each SRAM. The tt row is the
sign-off's figure on the layout of run 041 (run 046). The ss and ff rows
are those of ``make power`` on the layout of run 032, which was not run
again.

================ =============== ================ ================
Corner           Supply          80 MHz (mW)      90 MHz (mW)
================ =============== ================ ================
tt_025C_1v80     1.80 V          118.22           126.57
ss_100C_1v60     1.60 V          107.87           114.92
ff_n40C_1v95     1.95 V          124.01           133.06
================ =============== ================ ================

The sign-off's static IR drop at tt_025C_1v80, with the supplies at the
met5 strap ends, is 3.31 mV (0.184%) at 80 MHz and 3.66 mV (0.203%) at
90 MHz (run 046). ``make power-ir`` was not run on this layout.

13.3 Timing
-----------

The worst slacks of the compact layout at sign-off are +1.180 ns of setup
at 80 MHz and +0.486 ns at 90 MHz (ss_100C_1v60), both on the read path
from B7's port 1 to ``u_resampler.window[1][23]``, and +0.081 ns at
ff_n40C_1v95, a removal check of ``u_regs.current[499]`` (run 046, derived
SRAM derates). Its views were checked against both of its sign-offs as in
section 12, with 256 items passed for each grade.

14 Wide-bank derivative
=======================

The wide-bank derivative of release 4.0 is the same RTL elaborated with the
define ``ORW_WIDE_BANKS``. Its eight image banks are the kit's
``sky130_sram_1kbyte_1rw1r_32x256_8`` (256 words of 32 bits with a byte
write mask, 479.78 x 397.50 um) in place of the 8 x 1024 banks, and the two
terrain memories are those of release 3.1 (specification, section 10.1). The
ports, port budgets, register map, resets, clocks, test modes and both
grades are unchanged, so the rules of sections 5, 6, 7 and 11 apply to it.
The figures that those sections read from the 46% layout, such as register
places, chain lengths and slacks, do not. ARB_WEIGHT is stored and read back
but has no effect. The derivative has its own netlist, outline, pin plan and
hand-off views. ``make OUTLINE=wide views`` writes the views into
``build/wide/handoff/`` with the file names and rules of section 1. The
sign-off configurations are ``orw_engine_wide`` (80 MHz) and
``orw_engine_wide_90`` (90 MHz).

The figures of this section come from the layout of run 042 (sources of
commit ``0a3f231``, placement seed 1), read from its final DEF, its pin plan
and the abstract of its views, and from the sign-off runs of both grades
in the release candidate's ``make signoff`` (run 046), which rebuilt that
layout byte for byte. Timing, power and IR figures that involve the SRAMs
are estimates, because the SRAMs have a typical view only.

Both sign-off runs of run 046 passed 29 checks, among them timing,
electrical, clocks, power, IR drop, DRC, LVS, antennas, equivalence and the
record check, and four checks do not apply. Both ended open, not signed
off, on the mutant check alone. It caught 25 of 30 mutants of the full
draw (83.3% against 85%), and the five survivors are listed as pending
with their reason (run 045). The control draw passed with 18 of 20 caught.
A first 90 MHz sign-off of the same layout in run 042 gave the same
figures.

The main figures of the derivative are listed below against the 46% layout
of release 3.1.

============================ ============================ ============================
Figure                       Wide-bank (run 042)          46%, release 3.1 (run 038)
============================ ============================ ============================
Logic cells, buffers and     33,312                       33,950
ties aside
Standard cells, fill and     43,416 (451,477 um2)         44,662 (456,064 um2)
taps aside
Registers                    5,995                        6,039
Cells named ``hold*``        719                          702
SRAM macros                  8 ``..._32x256_8`` and 2     8 ``..._8x1024_8`` and 2
                             ``..._32x512_8``             ``..._32x512_8``
Signal wire                  3,180 mm                     3,106 mm
Descent sequence, cycles and 80,118 and 0.9202            90,101 and 0.8183
sustained rate
============================ ============================ ============================

The cell, register, wire and workload figures of the derivative come from
both sign-off runs, which agree, and the hold-repair count from run 042's
own report. The workload is that of section 8, run by the sign-off's
testbench on the derivative's RTL.

14.1 Outline and pins
---------------------

The die is 2117.84 x 2540.48 um (5.380 mm2) with its origin at (0, 0), and
the core 2097.60 x 2518.72 um (4,560 sites by 926 rows) with its origin at
(10.12, 10.88). The core is 1.201 times as tall as it is wide. The
placed-design check of run 042 gave a starting utilization of 46.0%, the
synthesized cells (333,944 um2) and the ten macros (2,094,777 um2) over the
core area. The die is 2.2% under the limit of the specification, section
10.11.1.

Every signal pin is placed from the pin plan ``flow/pins/wide.pins``, which
``scripts/pin_plan.py`` writes from the derivative's macro field with the
spacing and keep-out of the 46% outline. The 489 signal pins of the
abstract (``orw_engine.lef`` of the views) were compared with the plan for
this datasheet, and every shape equals the plan's. The pins keep the sides,
order and layers of section 2, but every pin lies elsewhere than in the
46% outline, so a chip must route to the pins of this abstract. The pins are
listed below by edge, with bus bits in order from bit 0 and positions as
pin centres along the edge.

======== ======================== ======================= ===== ===========================
Edge     Pins                     Centre (um)             Pins  Shape
======== ======================== ======================= ===== ===========================
North    ``fill_data[63:0]``      x 788.21 to 962.09      64    met2, 0.14 x 0.485 um,
                                                                y 2539.995 to 2540.48,
                                                                2.76 um apart
North    ``fill_ready``,          x 964.85, 967.61        2
         ``fill_valid``
North    ``core_clk``,            x 970.37, 973.13,       3
         ``core_rst_n``,          975.89
         ``scan_en``
North    ``scan_in[7:0]``         x 978.65 to 997.97      8
North    ``scan_out[7:0]``        x 1000.73 to 1020.05    8
North    ``test_mode``,           x 1022.81, 1025.57      2
         ``reg_ack``
North    ``reg_addr[7:0]``        x 1028.33 to 1047.65    8
North    ``reg_clk``              x 1050.41               1
North    ``reg_rdata[31:0]``      x 1053.17 to 1138.73    32
North    ``reg_req``,             x 1141.49, 1144.25      2
         ``reg_rst_n``
North    ``reg_wdata[31:0]``      x 1147.01 to 1232.57    32
North    ``reg_write``            x 1235.33               1
North    ``treq_data[31:0]``      x 1238.09 to 1323.65    32
North    ``treq_ready``,          x 1326.41, 1329.17      2
         ``treq_valid``
South    ``pix_data[31:0]``       x 1013.15 to 1098.71    32    met2, 0.14 x 0.485 um,
                                                                y 0 to 0.485, 2.76 um
                                                                apart
South    ``pix_ready``,           x 1101.47, 1104.23      2
         ``pix_valid``
West     ``trk_in_data[127:0]``   y 982.94 to 1069.30     128   met3, 0.8 x 0.3 um,
                                                                x 0 to 0.8, 0.68 um apart
West     ``trk_in_valid``         y 1069.98               1
East     ``trk_out_data[127:0]``  y 982.94 to 1069.30     128   met3, 0.8 x 0.3 um,
                                                                x 2117.04 to 2117.84
East     ``trk_out_valid``        y 1069.98               1
======== ======================== ======================= ===== ===========================

Bit n of ``trk_in_data`` and of ``trk_out_data`` lies at y = 982.94 + 0.68 n
um, with the valid pins one track above bit 127, so each bit crosses the
block at one height through the pass-through channel (y 939.40 to 1114.60
um, section 14.2). The north row is centred between H0 and H1.

The supply pins are the met5 strap ends, 4 x 1.6 um at x 0 to 4 and
2113.84 to 2117.84, as in section 3. They are listed below.

======== =========== ================= ============================
Net      Pins        Centre y (um)     Edges
======== =========== ================= ============================
``VGND`` 93 a side   24.48 to 2526.88  West and east, 186 shapes
``VPWR`` 92 a side   38.08 to 2513.28  West and east, 184 shapes
======== =========== ================= ============================

The abstract obstructs every layer as section 2 describes, with cuts only
around the pins. The derivative's signal wire is 1,067 mm on met1, 1,048 mm
on met2, 595 mm on met3, 470 mm on met4 and none on met5 (the 90 MHz
sign-off of run 042).

14.2 Macros
-----------

The macros of the final DEF of run 042 are listed below. The position is
the lower-left corner of the placed macro. Every bank stands 20.24 um
inside the core edge, on the west edge (B0 to B3) or the east edge (B4 to
B7), with its port-1 address and select pins toward the centre column and
its port-0 address, select and write-enable pins toward a 20.24 um edge
channel. H0 and H1 face their port-0 side pins toward the centre column.

===== ===================================== ================ ===================== ====== ======================= =======================
Macro Instance                              Master           Position (um)         Orient Port-1 row faces        Port-0 row faces
===== ===================================== ================ ===================== ====== ======================= =======================
H0    ``u_height.u_h0.u_macro``             ``..._32x512_8`` (30.36, 2068.46)      FN     North of H0             H0 to B0
B0    ``u_tiles.g_bank[0].u_bank.u_macro``  ``..._32x256_8`` (30.36, 1576.90)      FS     Read channel, pair 0    H0 to B0
B1    ``u_tiles.g_bank[1].u_bank.u_macro``  ``..._32x256_8`` (30.36, 1114.60)      N      Read channel, pair 0    Pass-through channel
B2    ``u_tiles.g_bank[2].u_bank.u_macro``  ``..._32x256_8`` (30.36, 541.90)       FS     Read channel, pair 1    Pass-through channel
B3    ``u_tiles.g_bank[3].u_bank.u_macro``  ``..._32x256_8`` (30.36, 79.60)        N      Read channel, pair 1    South of B3
H1    ``u_height.u_h1.u_macro``             ``..._32x512_8`` (1404.38, 2068.46)    N      North of H1             H1 to B4
B4    ``u_tiles.g_bank[4].u_bank.u_macro``  ``..._32x256_8`` (1607.70, 1576.90)    S      Read channel, pair 2    H1 to B4
B5    ``u_tiles.g_bank[5].u_bank.u_macro``  ``..._32x256_8`` (1607.70, 1114.60)    FN     Read channel, pair 2    Pass-through channel
B6    ``u_tiles.g_bank[6].u_bank.u_macro``  ``..._32x256_8`` (1607.70, 541.90)     S      Read channel, pair 3    Pass-through channel
B7    ``u_tiles.g_bank[7].u_bank.u_macro``  ``..._32x256_8`` (1607.70, 79.60)      FN     Read channel, pair 3    South of B7
===== ===================================== ================ ===================== ====== ======================= =======================

The masters are ``sky130_sram_1kbyte_1rw1r_32x256_8`` and
``sky130_sram_2kbyte_1rw1r_32x512_8``. A bank's port-1 row holds its read
data (``dout1``) and ``clk1``, and its port-0 row the write data
(``din0``), ``wmask0`` and ``clk0``. The port-0 row of a terrain memory
also holds its port-0 read data. The bank column spans x 30.36 to 510.14
um in the west and x 1607.70 to 2087.48 um in the east, so the centre
column is 1,097.56 um wide between the banks and 690.92 um between H0
(x to 713.46 um) and H1 (x from 1404.38 um).

The channels of the west column are listed below, north to south, as the
final DEF gives them. The east column is its mirror, with B4 to B7 in
place of B0 to B3 and H1 in place of H0.

===================== ======================= ========== ==================================================
Channel               y (um)                  Width (um) Content
===================== ======================= ========== ==================================================
North of H0           2485.00 to 2529.60      44.60      Port 1 of H0
H0 to B0              1974.40 to 2068.46      94.06      Port 0 of H0 and of B0
B0 to B1, read        1512.10 to 1576.90      64.80      Port 1 of B0 and of B1 and the byte select of the
                                                         pair, held in the channel by a placement region
B1 to B2,             939.40 to 1114.60       175.20     Port 0 of B1 and of B2, the pass-through bus and
pass-through                                             pins, closed to cells past the pass-through stages
B2 to B3, read        477.10 to 541.90        64.80      Port 1 of B2 and of B3 and the byte select of the
                                                         pair
South of B3           10.88 to 79.60          68.72      Port 0 of B3
===================== ======================= ========== ==================================================

The specification gives 44.8 um for the channel north of H0, while the
final DEF gives 44.60 um between the top of H0 and the top of the core.
Each pair's read channel ends 64 of its 68 read data pins in the byte
select, so 128 bits leave the bank field for the resampler in the centre
column, and none of them crosses the pass-through channel (specification,
section 10.11.2).

14.3 Timing by budget
---------------------

The worst slacks of both sign-off runs are listed below in ns, by mode and
corner. Hold counts the removal checks as well, whose worst is +0.114 ns at
ff_n40C_1v95. Hold and mode ``shift`` do not depend on the core period.

====== ============== ============= ============= ============= ============= ==========
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold 80 MHz   Hold 90 MHz   Limit
====== ============== ============= ============= ============= ============= ==========
func   ss_100C_1v60   +1.752        +0.363        +0.182        +0.182        0
func   tt_025C_1v80   +3.984        +2.691        +0.148        +0.148        0
func   ff_n40C_1v95   +4.521        +3.132        +0.065        +0.065        0
shift  ss_100C_1v60   +13.837       +13.837       +0.182        +0.182        0
shift  tt_025C_1v80   +17.734       +17.734       +0.148        +0.148        0
shift  ff_n40C_1v95   +18.342       +18.342       +0.065        +0.065        0
====== ============== ============= ============= ============= ============= ==========

At 90 MHz the worst setup path at ss in mode ``func`` runs from
``u_regs.shadow_q[8]`` to ``u_tiles.u_request.prefetch_valid``, and at tt
and ff from the pass-through input ``trk_in_data[60]`` to
``u_pass.stage1_data[60]``. At 80 MHz the worst setup path at ss and at
ff is the same as at 90 MHz, and at tt it runs from read port 1 of H1 to
``u_height.h2_post00[9]``, so that figure is an estimate. The worst hold
check at every corner is the register port input ``reg_req`` into
``u_regs.ack_q``. In mode
``shift`` the worst setup path at ss runs from ``reg_addr[1]`` to
``u_regs.rdata_q[5]``, at tt from read port 1 of H1 to
``u_height.h2_post00[9]`` and at ff from read port 1 of B0 to
``u_resampler.window[0][4]``, so those two figures are estimates.

The budgets count from the reference pin that the sign-off picks, the
``core_clk`` or ``reg_clk`` register nearest the mean register arrival, at
each corner. Those arrivals are listed below in ns, as both sign-off runs
give them. They do not depend on the period, and they are the figures to
balance the chip's clock tree against (section 4).

============ ============== ============== ============================================
Clock        Corner         Mean register  Reference pin
                            arrival
============ ============== ============== ============================================
``core_clk`` ss_100C_1v60   4.968          ``u_resampler.sel_y_f1[2]``
``core_clk`` tt_025C_1v80   2.647          ``u_height.h_e[0]``
``core_clk`` ff_n40C_1v95   1.766          ``u_out.buffer[43]``
``reg_clk``  ss_100C_1v60   2.499          ``u_regs.current[228]``
``reg_clk``  tt_025C_1v80   1.335          ``u_regs.holding_q[486]``
``reg_clk``  ff_n40C_1v95   0.895          ``u_regs.holding_q[481]``
============ ============== ============== ============================================

The ``core_clk`` registers arrive 0.48 ns later at ss than in the 46%
layout of release 3.1 (4.485 ns in its 90 MHz sign-off), so a chip tree
balanced to the 46% block must be balanced again for the derivative.

The slack of the port budgets by interface group in mode ``func`` is listed
below, setup at ss_100C_1v60 at each grade and hold at ff_n40C_1v95, with
the worst path of each group at 90 MHz, which is also the worst at 80 MHz.
The figures were read from the slack rows of each sign-off's timing tables
(``timing/func/CORNER/sta.tsv``), which give the worst path of each
endpoint. An input port therefore appears only where it ends the worst path
of some register. At ss the rows name 479 of the 485 ports that mode
``func`` times (four bits of ``reg_addr`` and two of ``reg_wdata`` do not
appear), and at ff 475. The clocks, ``scan_en`` and ``test_mode`` carry no
budget in this mode.

========= === ======= ========= ========= =========================================================
Group     Dir Budget  Setup 80  Setup 90  Worst setup path at 90 MHz
              (ns)    MHz (ns)  MHz (ns)
========= === ======= ========= ========= =========================================================
fill_*    in  5.6     +2.081    +0.692    ``fill_valid`` to ``u_tiles.u_fill.queue_parity``
fill_*    out 5.6     +3.845    +2.456    ``u_tiles.u_fill.fill_ready`` to ``fill_ready``
treq_*    in  5.0     +1.993    +0.604    ``treq_ready`` to ``u_tiles.u_fill.fill_ready``
treq_*    out 5.0     +3.905    +2.516    ``u_tiles.u_request.treq_valid`` to ``treq_valid``
pix_*     in  4.4     +1.980    +0.591    ``pix_ready`` to ``u_walker.credits[5]``
pix_*     out 4.4     +2.941    +1.552    ``u_out.read_index[0]`` to ``pix_data[19]``
trk_*     in  6.8     +2.371    +0.982    ``trk_in_data[24]`` to ``u_pass.stage1_data[24]``
trk_*     out 6.8     +3.499    +2.110    ``u_pass.stage2_data[40]`` to ``trk_out_data[40]``
reg_*     in  16.0    +13.837   +13.837   ``reg_addr[1]`` to ``u_regs.rdata_q[5]``
reg_*     out 16.0    +20.657   +20.657   ``u_regs.rdata_q[29]`` to ``reg_rdata[29]``
scan_*    in  5.0,    +3.018    +2.184    ``scan_in[6]`` to the scan input of ``u_walker.column[6]``
              4.444,
              16.0
scan_*    out 5.0,    +4.908    +4.075    ``u_height.h_height[9]`` to ``scan_out[0]``
              4.444,
              16.0
========= === ======= ========= ========= =========================================================

The hold side of every budget is 0 ns. The hold slacks of the groups at
ff_n40C_1v95 are listed below, with the worst path of each. They are the
same at both grades, path for path.

========= === ========= =========================================================
Group     Dir Hold (ns) Worst hold path
========= === ========= =========================================================
fill_*    in  +0.154    ``fill_data[6]`` to ``u_tiles.u_fill.terrain_data[6]``
fill_*    out +0.683    ``u_tiles.u_fill.fill_ready`` to ``fill_ready``
treq_*    in  +0.306    ``treq_ready`` to ``u_tiles.u_request.treq_valid``
treq_*    out +0.303    ``u_tiles.u_request.treq_data[19]`` to ``treq_data[19]``
pix_*     in  +0.163    ``pix_ready`` to ``u_out.beats_held[2]``
pix_*     out +0.472    ``u_out.beats_held[3]`` to ``pix_valid``
trk_*     in  +0.200    ``trk_in_data[21]`` to ``u_pass.stage1_data[21]``
trk_*     out +0.242    ``u_pass.stage2_data[22]`` to ``trk_out_data[22]``
reg_*     in  +0.065    ``reg_req`` to ``u_regs.ack_q``
reg_*     out +0.386    ``u_regs.ack_q`` to ``reg_ack``
scan_*    in  +0.103    ``scan_in[7]`` to the scan input of ``u_regs.holding_q[264]``
scan_*    out +0.384    ``u_regs.current[338]`` to ``scan_out[7]``
========= === ========= =========================================================

The input paths of the fill stream, the tile request and the output stream
set the least setup margin of the ports, about 0.6 ns at 90 MHz, against
0.70 to 1.12 ns in the 46% layout of release 3.1 (section 5). The worst
hold of the block is the register port input ``reg_req``, +0.065 ns at ff.
The scan budgets of chains 0 to 6 are 40% of the period (5.0 ns at 80 MHz
and 4.444 ns at 90 MHz) and that of chain 7 is 16.0 ns, and the table
gives the worst bit of all eight chains. The port slacks of the views were
not compared with these figures for the derivative.

14.4 Power
----------

The sign-off of each grade computes the workload power at tt_025C_1v80 in
mode ``func``, as section 8 describes. The derivative runs the descent
sequence in 80,118 cycles, 893.8 us at 90 MHz, against 90,101 cycles in
release 3.1. The results are listed below against the 46% layout of
release 3.1 (run 038). Logic is the sum of the clock tree, register and
combinational power that the power check reports, and the SRAM part is its
macro power, which holds the Liberty figure of the ten macros and the 5 mW
for each macro that the limits charge.

=============================== ========= ========= ========= ========= ==============================
Part                            Wide, 80  Wide, 90  3.1, 80   3.1, 90   Note
                                MHz (mW)  MHz (mW)  MHz (mW)  MHz (mW)
=============================== ========= ========= ========= ========= ==============================
Clock trees                     13.65     15.30     12.64     14.16
Registers                       17.02     19.06     16.80     18.81
Combinational logic             20.89     23.48     22.42     25.20
Logic                           51.56     57.84     51.86     58.18
Image banks, Liberty            3.17      3.56      13.15     14.78     Estimate
Terrain memories, Liberty       2.51      2.82      2.53      2.84      Estimate
SRAM adder of the limits        50.00     50.00     50.00     50.00     5 mW for each of ten macros
SRAMs                           55.68     56.37     65.68     67.62     Estimate
Total                           107.24    114.22    117.55    125.80    Estimate
=============================== ========= ========= ========= ========= ==============================

The split of the SRAM power between banks and terrain memories was read
from the power check's table of instances. At 90 MHz the eight banks draw
0.437 to 0.451 mW each, within the estimate of 2.8 to 3.9 mW for the eight
that the power document gives in section 7, and 11.2 mW less than the
8 x 1024 banks. At 80 MHz they draw 0.389 to 0.402 mW each, 3.17 mW in all
against the estimate of 2.5 to 3.5 mW, and 10.0 mW less than the 8 x 1024
banks. The logic draws 0.30 mW less than in release 3.1 at 80 MHz and
0.34 mW less at 90 MHz. Over the run the derivative takes 107.8 uJ at
80 MHz and 102.1 uJ at 90 MHz, against 132.8 and 126.4 uJ in release 3.1.
At 1.80 V the totals are about 60 mA and 63 mA.

The sign-off took the static IR drop with ideal supplies at all 370 strap
ends, at 1.80 V, with the power above. The results are listed below,
against a limit of 3% per rail. The average is the one that the IR report
gives.

======== ======== ============ ============ =========== ================================
Net      Grade    Worst drop   Average      Share       Worst place (um)
======== ======== ============ ============ =========== ================================
``VPWR`` 80 MHz   2.36 mV      1.52 mV      0.131%      ``clkbuf_2_0_0_core_clk`` at
                                                        (1025.8, 1411.68)
``VPWR`` 90 MHz   2.60 mV      1.66 mV      0.144%      The same
``VGND`` 80 MHz   2.37 mV      1.53 mV      0.132%      The same, at (1025.8, 1414.4)
``VGND`` 90 MHz   2.60 mV      1.67 mV      0.145%      The same
======== ======== ============ ============ =========== ================================

The 46% layout of release 3.1 gave 2.53 mV (0.141%) at 80 MHz and 2.79 mV
(0.155%) at 90 MHz on ``VPWR`` (section 3). The project's own power and IR
scripts (``make power`` and ``make power-ir``) were not run on the
derivative, so this datasheet gives no figure at the ss or ff corner.

14.5 Long-life results
----------------------

The derivative is signed off at both grades under the derates of the
long-life grade (specification, section 7.4), which section 9 lists. The
constraints apply the SRAM derates to both masters, the 32 x 256 bank and
the 32 x 512 terrain memory, as the effective constraints of each corner in
the sign-off show. They are listed below.

============== ============ ============ ============
Corner         Cells        Nets         SRAMs
============== ============ ============ ============
ss_100C_1v60   1.13 / 0.95  1.05 / 0.95  1.40 / 0.90
tt_025C_1v80   1.05 / 0.95  1.05 / 0.95  1.10 / 0.90
ff_n40C_1v95   1.05 / 0.95  1.05 / 0.95  1.10 / 0.79
============== ============ ============ ============

The 32 x 256 bank has a typical view only, as the terrain memory has, so
its derates are those that specification 7.4 derives from the corner views
of the kit's older 32 x 256 macro. The two results that the
long-life grade asks for are listed below in ns, against the 46% layout of
release 3.1 (section 9).

======================================== ========== ========== ========== ========== =====
Result                                   Wide, 80   Wide, 90   3.1, 80    3.1, 90    Limit
                                         MHz        MHz        MHz        MHz
======================================== ========== ========== ========== ========== =====
Setup at ss_100C_1v60 with 5% OCV and    +1.752     +0.363     +1.299     +0.477     0
8% aging
Hold at ff_n40C_1v95                     +0.065     +0.065     +0.096     +0.096     0
======================================== ========== ========== ========== ========== =====

Both close at both grades. The worst paths are those of section 14.3. The
paths that start or end at an SRAM pin were read from the same tables at
90 MHz. The worst setup path from a bank's read port at ss runs from
``dout1[5]`` of B1 to ``u_resampler.window[0][5]`` at +1.546 ns, and from a
terrain memory from ``dout1[25]`` of H1 to ``u_height.h2_post00[9]`` at
+1.478 ns. The worst setup into an SRAM pin at ss is +1.423 ns, at
``csb1`` of H0 from ``u_proj.t_oy[9]``, and the worst hold into a bank
at ff is +0.376 ns, at ``din0[7]`` of B0 from the fill queue. These
figures are estimates, because the SRAM timing is. At 80 MHz the setup
paths from the read ports give +2.241 ns from B1 and +2.172 ns from H1,
0.695 ns more than at 90 MHz, half the difference of the periods, because
the SRAMs launch their read data on the falling edge (specification,
section 4.1). The worst setup into an SRAM pin at 80 MHz is +2.812 ns at
``csb1`` of H0, and the hold figures are those of 90 MHz.

Run 042 also records that ``make check-views`` passed 256 items on the
derivative's views against its 90 MHz sign-off, and that the scan-shift
simulation on the routed netlist passed through all eight chains. The
views were not checked against the 80 MHz sign-off. The four-state reset
runs passed on the derivative's RTL in all three cases (``make OUTLINE=wide
four-state`` on commit ``d331236``). ``make power`` and ``make power-ir``
were not run on the derivative. The clock-tree and scan-enable reports ran in run 042, but
their tables (sections 4 and 7) and the spare cell reach of section 10 are
not given for the derivative.
