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

Release 5.0 lays out all three outlines on the RTL of commit ``4e23fb8``,
whose tile manager prefetches the whole window at the prefetch point and
lets a demand miss take a prefetched tile first (specification, sections
6.3 and 6.4). The macros keep their places, every pin is placed from the
pin plan of its outline, the output packer is held to a band at the south
edge, and the scan chains are ordered by clock-tree leaf (specification,
sections 8.2, 8.3 and 8.6). The placement, clock trees, routing and every
figure measured on them are new. Sections 1 to 12 give the 46% outline,
section 13 the compact outline and section 14 the wide-bank derivative,
the same RTL built with the define ``ORW_WIDE_BANKS``, whose eight image
banks are ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, on an outline of
its own.

The figures of the layout in sections 1 and 3 to 12 come from run 052,
the candidate ``make signoff`` of release 5.0 on the sources of commit
``4e23fb8``, unless the text names another source. They were read from
its routed layout, its hand-off views and its two sign-off runs
(``signoff/orw_engine.toml`` at 80 MHz and ``signoff/orw_engine_90.toml``
at 90 MHz), or measured on that build's sign-off netlist, SPEF and
constraints by the project's own make targets and timer sessions, as each
section says. Where a figure depends on the period, it is given for both
grades. The figures of the 46% layout of release 3.1 (run 038) are quoted
beside them where a table compares. Timing, power and IR figures that
involve the SRAMs are estimates, because the SRAMs have a typical view
only.

Release 5.1 keeps this netlist and lays the 46% outline out again with
hold repair's setup guard at 1.25 ns in place of 1.0 ns (section 9), so
its placement, clock tree and routing differ from run 052's. The figures
of sections 1 to 12 remain those of run 052 except where the text names
run 056, the ``make signoff`` of release 5.1 on the sources of commit
``e356414``; the main figures of run 056 are listed in the second table
below. The compact and derivative layouts of release 5.1 are those of run
052.

In run 052 each grade passed all 29 of its applicable sign-off checks,
among them timing, electrical, clocks, power, IR drop, DRC, LVS, antennas,
equivalence and mutants. Five checks do not apply to this configuration,
among them the record check, since the run wrote its figures to
``runs/signoff.csv`` rather than compare them. Of the project's own checks
of the outline (``make outline-checks``), the placed-design check, clock
slew, the clock trunk rule, the clock tree and scan enable reports, the
views against both sign-offs, the scan-shift simulation through all eight
chains and the four-state reset runs passed. The hold-repair cell check
failed on two paths (section 9). In run 056 both grades passed all 30 of
their sign-off checks, the record check among them, and every own check
of the outline passed, the hold-repair cell check among them. Sections 6
and 11 and the derates of section 9 hold no figure of the layout.

The main figures of the layout are listed below.

============================ ============================ ============================
Figure                       Release 5.0 (run 052)        Release 3.1 (run 038)
============================ ============================ ============================
Logic cells, buffers and     34,696                       33,950
ties aside
Standard cells, fill and     44,048 (461,005 um2)         44,662 (456,064 um2)
taps aside
Registers                    6,107 (5,036 on              6,039 (4,968 on
                             ``core_clk``, 1,071 on       ``core_clk``, 1,071 on
                             ``reg_clk``)                 ``reg_clk``)
Clock gates                  35 (20 on SRAM ports)        35 (20 on SRAM ports)
Clock tree buffers and       645                          760
inverters
Hold-repair cells            453                          702
(``hold*``)
SRAM macros                  10                           10
Signal wire                  3,135 mm                     3,106 mm
Descent sequence, cycles     89,276 and 0.8258 at the     90,101 and 0.8183 at the
and sustained rate           workload placement, 91,348   workload placement
                             and 0.8071 at the worst
                             placement found (run 051)
============================ ============================ ============================

The main figures of the 46% layout of release 5.1 that differ from run
052's are listed below, from the sign-off runs and own checks of run 056.

============================ ============================ ============================
Figure                       Release 5.1 (run 056)        Release 5.0 (run 052)
============================ ============================ ============================
Standard cells, fill and     44,099 (461,246 um2)         44,048 (461,005 um2)
taps aside
Cells named ``hold*``        506                          453
Cells of the hold-repair     488 added, 71 resized        366 added, 141 resized
lists in the netlist
Signal wire                  3,136 mm                     3,135 mm
Worst setup at ss, 80 and    +1.551, +0.446 ns            +1.577, +0.408 ns
90 MHz
Worst hold at ff             +0.058 ns                    +0.058 ns
Power at tt, 80 and 90 MHz   118.3, 126.7 mW              118.2, 126.6 mW
============================ ============================ ============================

The cell, register, wire and workload figures come from both sign-off
runs, which agree. The counts of tree buffers and hold-repair cells come
from ``make power`` and ``make report-hold-cells`` on the same layout. The
sustained rate that the block is held to is the one at the worst placement
found (interface document, section 6.3), which run 051 measured on the RTL
of ``4e23fb8``. The sign-off's testbench runs the workload placement only.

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
On the views of run 052 it gave 256 passed and 0 failed against the 80 MHz
sign-off (``build/views_check``), and the same against the 90 MHz sign-off
with ``orw_engine_func_90mhz.sdc`` (``build/views_check_90``). On the views
of run 056 it gave the same counts against both.

2 Outline and pins
==================

The die is 2123.82 x 2619.36 um (5.563 mm2) with its origin at (0, 0). The
core is 2103.58 x 2597.60 um with its origin at (10.12, 10.88). Signal pins sit
on all four edges, met2 on the north and south edges and met3 on the west
and east edges. Every pin is placed from the pin plan
``flow/pins/standard.pins``, which ``scripts/pin_plan.py`` writes from the
macro field of the floorplan (specification 8.3), so no pin moves when the
netlist changes. The plan is that of releases 3.1 and 4.0, so a chip that
used their abstract finds every pin where it was. Every bus is in bit
order, bit 0 westmost on the north and south edges and southmost on the
west and east edges, and every pass-through bit has its west and east pin
at one height. Positions are pin centres in um along the edge. The 489
signal pins of the abstract of run 052 were compared with the plan, and
every shape equals the plan's.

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
supply grid. In run 052 the signal wire is 1,062 mm on met1, 982 mm on
met2, 621 mm on met3, 471 mm on met4 and none on met5 (3,135 mm in all,
against 3,106 mm in run 038), and the sign-off found no signal net above
met4 and no supply net above met5.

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
all 382 strap ends, at 1.80 V, with the power of section 8 (118.2 mW at 80
MHz and 126.6 mW at 90 MHz, about 66 mA and 70 mA). The SRAMs count with the
power that their Liberty views give plus 5 mW each from the sign-off limits.
The results of run 052 are listed below, against a limit of 3% per rail.
The average is the one that the IR report gives. The figures are estimates,
because the SRAM power is.

======== ======== ============ ============ =========== ================================
Net      Grade    Worst drop   Average      Share       Worst place (um)
======== ======== ============ ============ =========== ================================
``VPWR`` 80 MHz   2.53 mV      1.67 mV      0.141%      ``_52422_`` at
                                                        (1144.48, 1215.84)
``VPWR`` 90 MHz   2.80 mV      1.83 mV      0.155%      The same
``VGND`` 80 MHz   2.51 mV      1.62 mV      0.139%      ``_54624_`` at
                                                        (1120.10, 1153.28)
``VGND`` 90 MHz   2.77 mV      1.77 mV      0.154%      The same
======== ======== ============ ============ =========== ================================

Run 038 gave 2.53 mV (0.141%) at 80 MHz and 2.79 mV (0.155%) at 90 MHz on
``VPWR``, with the worst point at ``rebuffer15912`` near (1049.0, 1264.8).
The drop is the same within 0.01 mV at 0.6% more power, and the worst
point lies about 95 um further east and 50 um further south. The drop map
was not analysed further.

The project's own power-grid analysis (``make power-ir``) solves the same
grid with each instance's power at a corner, each SRAM with its 5 mW adder,
and reproduces the sign-off's typical figures on run 052 (2.53 mV at
80 MHz and 2.80 mV at 90 MHz, ``build/power``). Its results for the
typical corner, for ff_n40C_1v95, the corner with the most power
(section 8), and for ss_100C_1v60 are listed below, the worst of ``VPWR``
and ``VGND``. These are not sign-off figures.

========================  ======  ===============  ===============
Corner                    Supply  80 MHz           90 MHz
========================  ======  ===============  ===============
tt_025C_1v80              1.80 V  2.53 mV, 0.141%  2.80 mV, 0.155%
ff_n40C_1v95, most power  1.95 V  2.57 mV, 0.132%  2.84 mV, 0.145%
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
``core_clk`` pin loads that driver with 33.8 fF and rises in 0.269 ns, and
the ``reg_clk`` pin with 10.8 fF and 0.101 ns, against 11.3 fF and 0.105 ns
and 11.0 fF and 0.102 ns in run 038 (path reports of the sign-off,
``timing/func/ss_100C_1v60/setup.rpt``). The root buffer of the
``core_clk`` tree (``clkbuf_0_core_clk``) stands 117 um below the north
edge and 44 um east of the pin, so the port drives about 160 um of trunk
wire.

The clock figures below come from ``make report-clock-tree`` on the 80 MHz
sign-off netlist and SPEF of run 052 (``build/cons/clock_tree``). They do
not depend on the period, so they hold for both grades, and mode ``shift``
gave the same figures as ``func`` at every corner, because the tree is the
same. Insertion delay runs from the
clock port to the clock pins of the registers and SRAMs. Its least and most
values pair the earliest early arrival with the latest late one, so their
spread holds the derate between early and late as well as the spread
between pins. The mean register arrival is the midpoint of early and late,
averaged over the registers, and it is the figure to balance the chip's tree
against, because the port budgets of section 5 refer to it. Register skew is
the spread of those midpoints over the 5,036 ``core_clk`` and 1,071
``reg_clk`` registers, spare flops aside. The SRAM offset is the range of
arrival at the 20 SRAM clock pins (``clk0`` and ``clk1`` of each macro)
against the mean register arrival. All times are in ns.

============ ============== ======= ======= ============== ========= ==============
Clock        Corner         Least   Most    Mean register  Register  SRAM offset
                                                           skew
============ ============== ======= ======= ============== ========= ==============
``core_clk`` ss_100C_1v60   3.92    5.01    4.51           0.21      -0.23 to +0.12
``core_clk`` tt_025C_1v80   2.13    2.61    2.41           0.14      -0.17 to +0.06
``core_clk`` ff_n40C_1v95   1.41    1.75    1.61           0.11      -0.13 to +0.03
``reg_clk``  ss_100C_1v60   2.16    2.65    2.40           0.08      none
``reg_clk``  tt_025C_1v80   1.22    1.37    1.29           0.03      none
``reg_clk``  ff_n40C_1v95   0.82    0.93    0.87           0.02      none
============ ============== ======= ======= ============== ========= ==============

The least ``core_clk`` delay at every corner is at ``clk1`` of bank 4
(``u_tiles.g_bank[4].u_bank.u_macro``), which is also the earliest SRAM
clock pin. The most is at ``clk0`` of bank 1 at ss, the latest SRAM clock
pin there, and at ``u_resampler.window[3][1]`` at tt and ff. Early and late
arrival of one ``core_clk`` register differ by up to 0.77 ns at ss because
of the long-life derates. Against run 038 the ``core_clk`` register skew
at ss fell from 0.38 to 0.21 ns and the mean arrival rose from 4.48 to
4.51 ns, and ``reg_clk`` arrives 0.27 ns earlier at ss. The worst
transition in the trees is 0.346 ns at ss (``clkbuf_1_0_0_core_clk/A``,
``make check-clock-slew``, ``build/cons/clock_slew``), against 0.316 ns in
run 038 and the block's limit of 0.5 ns.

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
All 35 (``u_proj.u_gate_d2``)      +2.210       +0.821
SRAM ports (port 1 of bank 2)      +2.345       +0.956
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
database and ss_100C_1v60 SPEF of run 052 (``layout/final.odb`` and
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
sign-off's reports list the same path, as they do for 422 of the 483 ports
that the session times, the session agrees with them within 0.5 ps at both
grades.

======================= === ============================= ============ ==================== ======== ========
Ports                   Dir Register                      Unit         Location (um)        Slack 80 Slack 90
                                                                                            MHz (ns) MHz (ns)
======================= === ============================= ============ ==================== ======== ========
``fill_valid``          in  ``slot_state[4]``             ``u_tiles``  (1435.4, 1388.6)     1.980    0.591
``fill_data[63:0]``     in  ``u_fill.queue_data[*]``      ``u_tiles``  x 728.4 to 1061.9,   2.338    0.949
                            (59 bits),                                 y 2294.3 to 2585.4
                            ``u_fill.terrain_data[*]``
                            (5 bits)
``fill_ready``          out ``u_fill.fill_ready``         ``u_tiles``  (1314.5, 1524.6)     3.622    2.233
``treq_ready``          in  ``u_fill.order_count[3]``     ``u_tiles``  (1339.8, 1535.4)     2.227    0.838
``treq_valid``          out ``u_request.treq_valid``      ``u_tiles``  (1359.1, 1712.2)     4.803    3.414
``treq_data[31:0]``     out ``u_request.treq_data[*]``    ``u_tiles``  x 1272.1 to 1479.1,  3.803    2.414
                                                                       y 1451.1 to 2604.4
``pix_ready``           in  ``credits[5]``                ``u_walker`` (1353.1, 1666.0)     2.186    0.797
``pix_valid``           out ``beats_held[0]``             ``u_out``    (1281.8, 156.4)      4.848    3.459
``pix_data[31:0]``      out ``read_index[0]``             ``u_out``    (1270.1, 159.1)      2.618    1.229
``trk_in_valid``        in  ``stage1_valid``              ``u_pass``   (92.2, 1116.6)       2.410    1.021
``trk_in_data[127:0]``  in  ``stage1_data[*]``            ``u_pass``   x 18.9 to 205.4,     2.323    0.934
                                                                       y 1010.5 to 1119.3
``trk_out_valid``       out ``stage2_valid``              ``u_pass``   (2004.5, 1105.7)     3.711    2.322
``trk_out_data[127:0]`` out ``stage2_data[*]``            ``u_pass``   x 1919.8 to 2104.7,  3.443    2.054
                                                                       y 1010.5 to 1113.8
``reg_req``             in  ``rdata_q[20]``               ``u_regs``   (1113.9, 1940.7)     15.277   15.277
``reg_write``           in  ``rdata_q[20]``               ``u_regs``   (1113.9, 1940.7)     15.601   15.601
``reg_addr[7:0]``       in  ``rdata_q[23]``               ``u_regs``   (1138.3, 1973.4)     13.188   13.188
``reg_wdata[31:0]``     in  ``current[*]``                ``u_regs``   x 1059.2 to 1454.8,  17.469   17.469
                                                                       y 1728.6 to 2063.1
``reg_ack``             out ``ack_q``                     ``u_regs``   (1145.2, 2343.3)     21.847   21.847
``reg_rdata[31:0]``     out ``rdata_q[*]``                ``u_regs``   x 1104.2 to 1310.5,  20.517   20.517
                                                                       y 1886.3 to 2041.4
======================= === ============================= ============ ==================== ======== ========

``fill_valid`` into the slot state of the tile manager
(``u_tiles.slot_state[4]``) is the worst port path at both grades, with
0.11 ns less slack than the worst of run 038 (into
``u_tiles.u_fill.order_count[2]``). The 128
data registers of the fill queues take ``fill_data`` straight from the port
and are held near the fill pins by a placement region, so the queue
registers that end the worst paths of 59 bits lie 34 to 110 um from the
north edge. The other five bits end at terrain data registers 276 to
325 um from the edge. ``pix_data`` leaves ``u_out`` through the read
multiplexer of the output buffer, selected by ``read_index``, and the
output packer stands within 160 um of the south pins. ``pix_valid`` is
decoded from the count of held beats (``beats_held``). Every other output
comes straight from its register. The register port's worst input paths
end at read data registers (``rdata_q``) 646 to 679 um below the north
pins. The worst setup path of the block at sign-off is internal at 90 MHz
and starts at a bank's read port at 80 MHz (section 9).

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
from the 80 MHz sign-off netlist of run 052 by
``scripts/report_scan_chains.py``, which follows each ``scan_in`` through
the flops' scan inputs and outputs and the buffers and inverters between
them, and the pin positions from the sign-off DEF. The lengths agree with
the placed-design check that the build ran on its placed DEF, and the
scan-shift simulation of run 052 shifted through all eight chains of the
routed netlist. Together the chains hold all 6,107 registers of the block,
among them the word registers and held flags of the SRAM ports and the
validity flop of the pixel floor (``u_resampler.f_ok``). The 24 spare
flops belong to no chain. Each chain is ordered by clock-tree leaf.

===== ============ ====== ============== =============== ===================================== ====================================
Chain Clock        Flops  ``scan_in``    ``scan_out``    First flop                            Last flop
                          x (um)         x (um)
===== ============ ====== ============== =============== ===================================== ====================================
0     ``core_clk`` 719    981.87         1003.95         ``u_proj.p1_term_y[7]``               ``u_tiles.u_fill.queue_data[6]``
1     ``core_clk`` 719    984.63         1006.71         ``u_height.h3_bottom[24]``            ``u_tiles.u_fill.queue_data[106]``
2     ``core_clk`` 720    987.39         1009.47         ``u_tiles.u_fill.queue_data[60]``     ``u_tiles.u_fill.queue_data[96]``
3     ``core_clk`` 719    990.15         1012.23         ``u_tiles.u_fill.queue_data[114]``    ``u_height.h2_post00[11]``
4     ``core_clk`` 720    992.91         1014.99         ``u_tiles.u_fill.queue_data[43]``     ``u_walker.e_row[77]``
5     ``core_clk`` 719    995.67         1017.75         ``u_tiles.u_request.treq_data[17]``   ``u_tiles.u_fill.terrain_address[6]``
6     ``core_clk`` 720    998.43         1020.51         ``u_regs.shadow_q[190]``              ``u_walker.e_row[70]``
7     ``reg_clk``  1,071  1001.19        1023.27         ``u_reg_reset.stage1_q``              ``u_regs.holding_q[274]``
===== ============ ====== ============== =============== ===================================== ====================================

Both clocks shift at 40 ns (25 MHz), with the port budgets of section 5.
Chain 7 sets the length of a load, 1,071 shift cycles or 42.84 us.

``scan_en`` is timed in mode ``shift`` to all 6,107 flops through a tree of
553 nets (493 in run 038). It has one input budget, 16.0 ns against
``core_clk``. Its 1,071 pins on chain 7 are timed from that launch into
``reg_clk``, setup and hold, because in ``shift`` both clocks come from the
tester at 40 ns. The figures of ``make report-scan-enable`` on the 80 MHz
sign-off netlist and SPEF of run 052 (``build/cons/scan_enable``) are listed
below, the worst over all pins. The data transition limit is 1.0 ns.

============== ============ ========== ============ =====================================================
Corner         Setup (ns)   Hold (ns)  Slew (ns)    Worst pins
============== ============ ========== ============ =====================================================
ss_100C_1v60   +18.260      +0.465     0.517        Setup ``u_regs.current[385]``, hold
                                                    ``u_walker.e[70]``, slew the input
                                                    of the tree buffer ``rebuffer6712``
tt_025C_1v80   +20.904      +0.432     0.304        As at ss, but hold
                                                    ``u_proj.u_fold.operand_pose[11]``
ff_n40C_1v95   +21.828      +0.283     0.230        As at tt, but slew
                                                    ``u_height.h2_row[8]``
============== ============ ========== ============ =====================================================

Run 038 gave +18.484 ns of setup, +0.460 ns of hold and 0.495 ns of slew
at ss. At every corner all 35 clock gates open through their test enable on
``test_mode``.

In mode ``func`` the sign-off holds ``scan_en`` at 0, and both functional SDC
files of the hand-off do the same.

8 Power
=======

The sign-off of each grade computes power at one corner only, tt_025C_1v80
in mode ``func``, on the routed netlist with its parasitics. The activity
comes from a zero-delay simulation of the netlist running the descent
sequence of the interface document, section 6.3, at the workload placement
and at the grade's own period. The run lasts 1.120 ms at 12.5 ns and
0.996 ms at the 11.112 ns that the testbench runs for the 90 MHz grade, and
89,276 ``core_clk`` cycles of it lie between the first request and the last
beat. The
worst placement found takes 91,348 cycles (run 051), and its power was not
measured. The simulation runs on the strict SRAM models of the sign-off
configuration, whose read data is valid for one core clock period only, as
the macros' own is, so that a read from a stopped port fails the run. These
models add some switching on the read data nets of idle ports. Glitch power
is left out. The results of the sign-off runs of run 052 are listed below,
with those of run 038 beside them.

======================= ======= ======= ======= ======= ==================================
Part                    5.0, 80 5.0, 90 3.1, 80 3.1, 90 Note
                        MHz     MHz     MHz     MHz
                        (mW)    (mW)    (mW)    (mW)
======================= ======= ======= ======= ======= ==================================
Clock trees             12.3    13.8    12.6    14.2
Registers               17.0    19.1    16.8    18.8
Combinational logic     22.7    25.5    22.4    25.2
SRAMs                   66.2    68.2    65.7    67.6    Estimate, Liberty views plus 5 mW
                                                        each from the sign-off limits
Total                   118.2   126.6   117.5   125.8   Estimate
======================= ======= ======= ======= ======= ==================================

Over the run this is 132.4 uJ at 80 MHz and 126.0 uJ at 90 MHz, against
132.8 uJ and 126.4 uJ in run 038. Of the 68.2 mW (80 MHz) and 76.6 mW
(90 MHz) that the Liberty views give, 42.2 and 47.4 mW are internal, 25.9
and 29.1 mW switching, and 0.11 mW leakage at both. At 1.80 V the totals are
about 66 mA and 70 mA.

The project's own power script (``make power``, ``build/power``) times every
instance on the sign-off's layout, parasitics and workload activity at each
corner, and its typical total equals the sign-off's figure less the SRAM
adder at both grades. The same activity stands at every corner, and the
SRAMs keep their typical view at every corner, because the kit has no
corner view of these macros. Its figures for run 052 are listed below by
kind, in mW. They are not sign-off figures.

================================  =======  =======  =======  =======  =======  =======
Kind                              80 MHz                     90 MHz
--------------------------------  -------------------------  -------------------------
\                                      tt       ss       ff       tt       ss       ff
================================  =======  =======  =======  =======  =======  =======
Register clock pins                13.863   10.641   16.053   15.511   11.903   17.962
Register data and outputs           3.102    2.600    3.498    3.489    2.911    3.933
Clock tree buffers and inverters   12.128    9.957   13.702   13.583   11.150   15.346
Clock gates                         0.185    0.145    0.229    0.209    0.163    0.257
Combinational logic                22.472   18.457   24.682   25.260   20.727   27.744
Hold-repair cells                   0.205    0.167    0.238    0.231    0.187    0.267
Spare cells and ties                0.074    0.058    0.086    0.083    0.065    0.097
SRAMs, Liberty                     16.199   16.201   16.197   18.202   18.205   18.200
Total, Liberty                     68.230   58.225   74.684   76.568   65.312   83.806
With the SRAM adder               118.230  108.225  124.684  126.568  115.312  133.806
================================  =======  =======  =======  =======  =======  =======

The corners are tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95. The fast corner
draws the most power at both grades, and its IR drop is given in section 3.
At tt the totals split into 42.231 mW internal, 25.887 mW switching and
0.112 mW leakage at 80 MHz, and 47.389, 29.067 and 0.112 mW at 90 MHz. The
typical figures of run 038 from the same script are listed below beside
those of run 052, in mW.

================================  =======  =======  =======  =======  =======  =======
Kind                              Cells             80 MHz            90 MHz
--------------------------------  ----------------  ----------------  ----------------
\                                     5.0      3.1      5.0      3.1      5.0      3.1
================================  =======  =======  =======  =======  =======  =======
Register clock pins                 6,107    6,039   13.863   13.564   15.511   15.175
Register data and outputs           6,107    6,039    3.102    3.162    3.489    3.556
Clock tree buffers and inverters      645      760   12.128   12.455   13.583   13.949
Clock gates                            35       35    0.185    0.187    0.209    0.210
Combinational logic                36,297   36,613   22.472   22.238   25.260   25.000
Hold-repair cells                     453      702    0.205    0.183    0.231    0.206
Spare cells and ties                  456      456    0.074    0.074    0.083    0.083
SRAMs, Liberty                         10       10   16.199   15.682   18.202   17.622
Total, Liberty                                       68.230   67.545   76.568   75.801
With the SRAM adder                                 118.230  117.545  126.568  125.801
================================  =======  =======  =======  =======  =======  =======

The SRAM port clocks draw 15.95 mW at 80 MHz (9.60 mW on ``clk0`` and
6.34 mW on ``clk1``) and 17.93 mW at 90 MHz, against 15.44 and 17.36 mW in
run 038. The standard cells draw 0.17 mW more at 80 MHz than in run 038
(52.03 against 51.86 mW). The clock tree buffers and inverters draw
0.33 mW less, with 115 fewer cells, and the register clock pins 0.30 mW
more, with 68 more registers.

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
at the fast corner stay at 10% about typical. The layout stages up to the
finish stage time the SRAMs of the 46% and compact outlines with 1.18 /
0.90 at the slow corner and 1.10 / 0.90 at the others, and the ECO stage
and the sign-off with the derates above.

Setup and hold close under these derates in both modes, at every corner and
at both grades. The worst slacks of the sign-off runs of run 052 are listed
below, in ns, with those of run 038 beside them. Hold counts the removal
checks of the reset synchronizers' outputs as well, whose worst is
+0.126 ns at ff. Hold and mode ``shift`` do not depend on the core period,
so their figures are the same at both grades. At 90 MHz the worst setup
path at ss in mode ``func`` runs from ``u_regs.shadow_q[410]`` to
``u_proj.p1_term_z[30]``. At 80 MHz it runs from read port 0 of bank 0
(``u_tiles.g_bank[0].u_bank.u_macro``, launched on the falling edge) to
``u_resampler.window[3][14]``, so that figure is an estimate, and the path
from ``u_regs.shadow_q[410]`` follows at +1.797 ns. The worst hold check at
every corner is the register port input ``reg_req`` into
``u_regs.ack_q``.

====== ============== ============= ============= ========== ==========================
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold       Run 038, setup 80 and
                                                             90 MHz, hold
====== ============== ============= ============= ========== ==========================
func   ss_100C_1v60   +1.577        +0.408        +0.177     +1.299, +0.477, +0.250
func   tt_025C_1v80   +3.649        +2.671        +0.143     +3.497, +2.661, +0.204
func   ff_n40C_1v95   +4.377        +3.109        +0.058     +4.311, +3.110, +0.096
shift  ss_100C_1v60   +13.188       +13.188       +0.177     +14.482, +14.482, +0.250
shift  tt_025C_1v80   +17.399       +17.399       +0.143     +17.247, +17.247, +0.204
shift  ff_n40C_1v95   +18.127       +18.127       +0.058     +18.061, +18.061, +0.096
====== ============== ============= ============= ========== ==========================

Hold was repaired at each corner with that corner's own derates. The routed
netlist holds 453 cells named ``hold*``, against 702 in run 038. Of the
cells in the flow's hold-repair lists, 366 added cells (1,547.7 um2) and
141 resized cells (1,383.8 um2) remain, against 651 and 112 in run 038.
The ECO stage repaired nothing. ``make report-hold-cells`` on the 90 MHz
sign-off netlist and SPEF of run 052 (``build/cons/hold_cells.log``) times
1,861 paths to 382 endpoints within 0.5 ns of the worst setup slack at
90 MHz, and two of them pass a cell of those lists, so the check failed.
Both run from ``pix_ready`` through its input buffer ``input9170``, which
hold repair resized to a ``clkbuf_4`` at global route, into
``u_walker.beat_row[5]`` and ``u_walker.beat_row[6]``, at +0.829 and
+0.842 ns. No cell named ``hold*`` lies on such a path.

Hold repair keeps off paths with less setup slack than its guard, and at
global route it times on estimated wires. Over the 385 endpoints of that
window, those wires read from 0.21 ns less to 0.25 ns more slack than the
sign-off, and up to +1.115 ns, while the guard was 1.0 ns; the paths
through ``input9170`` read +1.086 ns before hold repair (run 054). Release
5.1 therefore sets the guard of the 46% outline to 1.25 ns
(``flow/outlines.tcl``), above the worst 90 MHz slack plus the window plus
0.25 ns, and keeps 1.0 ns for the compact and derivative outlines, whose
worst slacks are 0.19 and 0.21 ns lower. In run 056 the 46% layout keeps
``input9170`` a ``buf_6``, and ``make report-hold-cells`` times 2,343 paths
to 426 endpoints within 0.5 ns of the worst setup slack at 90 MHz
(+0.446 ns), none through a cell of the hold-repair lists, so the check
passes. Those lists hold 488 added cells (2,472.4 um2) and 71 resized
cells (685.7 um2) in its netlist, which holds 506 cells named ``hold*``.
Its worst slacks are listed below in ns; the worst paths run as in run
052.

====== ============== ============= ============= ==========
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold
====== ============== ============= ============= ==========
func   ss_100C_1v60   +1.551        +0.446        +0.174
func   tt_025C_1v80   +3.634        +2.687        +0.142
func   ff_n40C_1v95   +4.357        +3.118        +0.058
shift  ss_100C_1v60   +13.235       +13.235       +0.174
shift  tt_025C_1v80   +17.384       +17.384       +0.142
shift  ff_n40C_1v95   +18.107       +18.107       +0.058
====== ============== ============= ============= ==========

Each cell named ``hold*`` is given the class of the paths that it delays,
as run 023 defines them. Scan shift cells end at a scan flop's SCD or SCE
pin, port cells reach an output port or have their worst hold path start at
an input port, and the rest are functional. A cell that serves several
classes is counted once, under the first of these that it serves (1 cell
in run 052 and 10 in run 038). The cells of both layouts are listed below
by the stage whose hold-repair list names them. The ECO stage of neither
layout added any.

==============================  ===  ======  ====  ===  ======  ====
Class                           Run 052 (5.0)      Run 038 (3.1)
------------------------------  -----------------  -----------------
\                               cts  groute  none  cts  groute  none
==============================  ===  ======  ====  ===  ======  ====
Scan shift, hop across leaves     1      19     1    6      60     1
Scan shift, from ``scan_in``      3       4     0    2       6     3
Scan shift, to SCE pins           0       1     0    0       0     0
Port                             80     236     4   74     107     2
Functional                        9      93     2  128     312     1
Total                            93     353     7  210     485     7
==============================  ===  ======  ====  ===  ======  ====

In all, run 052 holds 453 such cells (29 scan shift, 320 port, 104
functional) and run 038 holds 702 (78, 183, 441). The hold-repair cells
draw 0.21 mW at tt and 80 MHz (section 8).

The grade also asks for every clock trunk net, from each root up to the
inputs of the last buffer level, to be routed on met3 and met4 at double
the default width and spacing (0.6 um and 0.6 um). In run 052 all 255 trunk
nets carry this rule (``clock_trunk``). Besides each piece's rule and width,
the project's clock trunk check on the routed DEF (``make
check-clock-trunk``) measures the drawn distance from each trunk segment to
the nearest shape of another net on the same layer, as the specification
describes in section 9.2. Its results are listed below.

============================== ======================== ========================
Item                           Run 052                  Run 038
============================== ======================== ========================
Trunk nets checked             255 (427 leaf nets       277 (520 leaf nets
                               aside)                   aside)
Segments checked               5,623, over 79.5 mm      6,054, over 86.2 mm
Pin-access stubs left out      1,954                    2,300
Items off the rule             0                        0
Unrouted                       0                        0
Segments drawn closer than     0 (least 0.600 um on     0 (least 0.600 um on
twice the spacing              met3 and on met4)        met3 and on met4)
Check                          PASS                     PASS
============================== ======================== ========================

A stub is a wire that lies wholly within 3 um of one of the net's own pins.
Each trunk net leaves the pins of its buffers on met1 and met2 at the default
width before it reaches met3 and met4, so the stubs are not held to the
rule. Macro obstructions are not measured. Detailed route counted no trunk
net off the rule, before or after trunk repair.

Once the tree is built, each tree cell on a trunk net is mirrored where that
turns its input pin toward its driver and its output pin toward its loads
(296 cells at the tree stage and one after global route, against 341 and
none in run 038).

10 Spare cells
==============

A field of 384 spare cells in 24 groups of 16, with 72 tie cells, serves a
metal-only change after tape-out. In the 80 MHz sign-off netlist of run 052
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
                                 ``reg_clk`` in group 18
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
centre of the output packer's cells, in the packer band at the south edge,
and group 18 at the centre of the register file's read data registers. The
flop of group 18 is on a leaf net of the ``reg_clk`` tree, and the other 23
spare flops are on leaf nets of the ``core_clk`` tree. The extents of the
groups in the routed DEF of run 052 are listed below, in um. Group 18 lies
13 um west of its place in run 038, following the read data registers, and
every other group lies within 6 um of its place there.

======= ====================== ====================== ===============================
Group   x                      y                      Note
======= ====================== ====================== ===============================
00      830.30 to 884.58       261.12 to 266.56
01      983.94 to 1039.14      261.12 to 266.56
02      1068.12 to 1121.94     97.92 to 103.36        At the output packer
03      1292.60 to 1351.02     261.12 to 266.56
04      829.84 to 887.34       682.72 to 688.16
05      984.86 to 1039.60      680.00 to 688.16
06      1139.42 to 1195.54     680.00 to 688.16
07      1292.14 to 1345.04     680.00 to 688.16
08      828.00 to 885.04       1101.60 to 1107.04
09      982.56 to 1042.36      1101.60 to 1107.04
10      1136.66 to 1194.62     1101.60 to 1107.04
11      1290.76 to 1345.96     1101.60 to 1107.04
12      826.62 to 887.34       1520.48 to 1525.92
13      982.56 to 1039.60      1520.48 to 1525.92
14      1136.66 to 1195.54     1517.76 to 1525.92
15      1292.60 to 1345.04     1520.48 to 1525.92
16      827.54 to 887.34       1939.36 to 1944.80
17      982.56 to 1039.60      1939.36 to 1944.80
18      1181.74 to 1236.94     1963.84 to 1969.28     At the read data registers,
                                                      flop on ``reg_clk``
19      1287.08 to 1345.04     1936.64 to 1944.80
20      829.84 to 885.04       2360.96 to 2366.40
21      983.94 to 1038.68      2360.96 to 2366.40
22      1137.58 to 1192.32     2358.24 to 2366.40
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
Release 5.0 (run 052)           38,094         152.0          465.9          573.1
Release 3.1 (run 038)           38,276         156.4          467.1          566.2
=============================== ============== ============== ============== ==============

In run 052 38% of these cells lie below y = 1,300 um, as in run 038, and
33% lie west of x = 780 um or east of x = 1,390 um, outside the outer
group columns, against 36% in run 038.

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
ECO and antenna stages, before the sign-off runs. In run 052 the antenna
stage found no failing pin and added no repeater. Layout, abstract and
netlists carry no parasitics. The SPEF of each corner is extracted the way
the sign-off extracts it. ``openroad`` reads the routed DEF with the cell and
SRAM LEFs and extracts it with the kit's rules of the corner
(``rules.openrcx.sky130A.max``, ``nom`` and ``min.calibre``) and the kit's
resistance of each cut. The flow's detailed route, ECO and antenna stages
time on the same extraction. The Liberty models and the reference pins of
the SDC are built on that SPEF, so that the models reproduce the timing of
the SPEF that comes with them. The source of each view is listed below.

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
more capacitance than the sign-off's at ss_100C_1v60. In run 052 both SPEF
sets hold the same 46,086 nets by the same names, and the hand-off files
equal the sign-off's line for line but for the date in the header (compared
with ``diff`` after the header date was taken out). The total capacitance of
each is listed below, from the sign-off's report, and ``make check-views``
found the same totals.

============== ================= ================= =========
Corner         Hand-off (pF)     Sign-off (pF)     Ratio
============== ================= ================= =========
ss_100C_1v60   528.28            528.28            1.000
tt_025C_1v80   485.29            485.29            1.000
ff_n40C_1v95   439.88            439.88            1.000
============== ================= ================= =========

Run 038 had 524.29, 481.18 and 436.03 pF, so the layout of run 052 carries
0.8% more wire capacitance at ss.

The reference pin of the hand-off SDC for the ``core_clk`` budgets differs
from the one that the sign-off picks at ss_100C_1v60,
``u_tiles.u_fill.queue_data[78]`` against ``u_proj.p1_term_y[10]``, and
that of the ``reg_clk`` budgets is the same, ``u_regs.holding_q[497]``. The
port slacks at ss agree within 0.1 ps. The sign-off picks its reference
pins again at each corner, while the hand-off SDC keeps those of ss, so the
port slacks of the views differ from the sign-off's by up to 7.8 ps at tt
and 7.6 ps at ff at either grade, over the 15 ports that the check
compares. The worst slacks of the views against the sign-off, as ``make
check-views`` gave them for run 052 with each corner's own derates, are
listed below.

=========================================== ======== =========== =========== ==========
Figure (mode ``func``)                      Grade    Views (ns)  Sign-off    Difference
=========================================== ======== =========== =========== ==========
Worst setup slack, ss_100C_1v60             80 MHz   +1.5768     +1.5768     0.0000
Worst hold slack, ss_100C_1v60              80 MHz   +0.1772     +0.1772     0.0000
Worst setup slack, ff_n40C_1v95             80 MHz   +4.3774     +4.3774     0.0000
Worst hold slack, ff_n40C_1v95              80 MHz   +0.0516     +0.0584     -0.0068
Worst setup slack, ss_100C_1v60             90 MHz   +0.4076     +0.4076     0.0000
Worst hold slack, ss_100C_1v60              90 MHz   +0.1772     +0.1772     0.0000
Worst setup slack, ff_n40C_1v95             90 MHz   +3.1045     +3.1086     -0.0041
Worst hold slack, ff_n40C_1v95              90 MHz   +0.0516     +0.0584     -0.0068
=========================================== ======== =========== =========== ==========

The worst hold path at every corner is the register port input ``reg_req``
into ``u_regs.ack_q``, whose budget in the views counts from the reference
pin of the hand-off SDC. At ss that is the sign-off's pin, and the views
read the path exactly. At ff the sign-off counts from
``u_regs.holding_q[97]``, so the views read it 6.8 ps low. At 90 MHz the
sign-off's worst setup path at tt and ff is a pass-through input
(``trk_in_data[53]`` and ``trk_in_data[34]`` into ``u_pass.stage1_data``),
and for the same reason the views read it 4.1 ps low at ff (5.6 ps at tt).
At 80 MHz the worst setup paths start at an SRAM read port and agree
exactly.

With the slow corner's derates that the SDC files carry, the views read
lower than the sign-off at tt and ff (at ff_n40C_1v95 and 80 MHz, setup
+4.130 ns and hold -0.014 ns), which is why section 1 asks a chip team to
replace those lines. Each Liberty model reproduces the flat timing of its
own SPEF within 12.8 ps at every port checked, at either grade. Before a
model is written out, the views stage times each input's worst setup and
hold path for each data edge and capture clock in the same session, at
zero transition on the input and the clock port, which is the first entry
of each table, and shifts any setup or hold table whose first entry
differs from that by more than 1 ps; the log lists each shifted table and
the model marks it with a comment. On the 46% layout of run 056 no table
differed (section 13 gives the one that did on the compact
layout). A chip team
that times the block flat should read the hand-off SPEF with the hand-off
SDC of its grade, so that its figures agree with the models. The sign-off's
own SPEF of run 052 is written with the sign-off output of each grade
(``parasitics/CORNER.spef``).

13 Compact derivative
=====================

The compact derivative is the same block, with the same netlist, ports,
pin sides, registers, clocks, port budgets, resets, test modes and limits,
on a smaller die. Its hand-off views are those of the 46% outline, built
in ``build/compact/handoff/`` by the same rules: GDS, routed netlist with
and without power pins, LEF, Liberty and SPEF for each corner, and SDC for
each mode and grade. The outline's dead-end pockets beside H0 and H1 are
closed to placement with soft blockages (run 041). The figures of this
section come from the compact layout of run 052 (placement seed 1) and its
sign-off runs there (``orw_engine_compact`` and ``orw_engine_compact_90``),
each of which passed all 29 of its applicable checks, and from the
project's own checks and power scripts on that layout.

13.1 Outline and pins
---------------------

The die is 1993.18 x 2230.40 um (4.446 mm2) with its origin at (0, 0), and
the core 1972.94 x 2208.64 um with its origin at (10.12, 10.88). The macros
stand as the specification's section 8.7 gives, with H0 and H1 in the
centre column on the south edge. Every pin is placed from the pin plan
``flow/pins/compact.pins``, written by ``scripts/pin_plan.py`` from the
compact floorplan, and the placed-design check holds each pin to it. The
489 signal pins of the abstract of run 052 equal the plan's. The pins are
listed below by edge.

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
with the 5 mW that the limits add for each SRAM, from the workload
placement's activity as in section 8. The tt row is the sign-off's figure,
and the ss and ff rows are those of ``make power`` on the same layout
(run 052, ``build/compact/power``).

================ =============== ================ ================
Corner           Supply          80 MHz (mW)      90 MHz (mW)
================ =============== ================ ================
tt_025C_1v80     1.80 V          119.36           127.84
ss_100C_1v60     1.60 V          109.30           116.53
ff_n40C_1v95     1.95 V          125.78           135.04
================ =============== ================ ================

The sign-off's static IR drop at tt_025C_1v80, with the supplies at the
met5 strap ends, is 3.39 mV (0.188%) at 80 MHz and 3.74 mV (0.208%) at
90 MHz, on ``VPWR`` at the tree buffer ``clkbuf_11_2__f_core_clk`` near
(962.3, 1324.6) (run 052). ``make OUTLINE=compact power-ir`` reproduces
those figures and gives 3.43 mV (0.176%) at 80 MHz and 3.79 mV (0.195%) at
90 MHz at ff_n40C_1v95, the corner with the most power, the worst of
``VPWR`` and ``VGND``. These are not sign-off figures.

13.3 Timing
-----------

The worst slacks of the compact layout at sign-off (run 052) are +1.331 ns
of setup at 80 MHz at ss_100C_1v60, on the read path from B7's port 0 to
``u_resampler.window[2][1]``, an estimate, and +0.223 ns at 90 MHz, from
``u_regs.shadow_q[20]`` to the prefetch point register
``u_tiles.u_request.ahead_x[10]``. Hold closes at +0.089 ns at
ff_n40C_1v95, a removal check of ``u_regs.current[475]``, and the worst
hold check proper is +0.093 ns, from ``u_proj.r2_y[7]`` to
``u_proj.r3_y[7]``. The hold-repair
cell check passes on this layout, with no path within 0.5 ns of the worst
setup slack at 90 MHz through a hold-repair cell (1,091 paths to 151
endpoints).

Its views were checked against both of its sign-offs as in section 12. In
run 052, 254 items passed and 2 failed for each grade: the model writer
had given the falling hold arc of ``pix_ready`` a constraint 65.2 ps above
the router's own timing of the same paths at ss_100C_1v60 (43.6 ps at tt
and 14.2 ps at ff), so the models of ss_100C_1v60 and tt_025C_1v80 read
the hold slack there 60.8 ps and 26.5 ps below the flat timing of their
SPEF, against a tolerance of 20 ps. The views stage of release 5.1 times
each input's worst setup and hold path for each data edge and capture
clock at the tables' first entry, zero transition on the input and the
clock port, and shifts a table that differs from that by more than 1 ps
(run 054). On this layout it compares 984 tables at each corner and
shifts that one alone, and in run 056 all 256 items passed for each grade;
the hold at ``pix_ready`` reads +1.2143 ns in the model against +1.2099 ns
flat at ss. The scan-enable report of run 052 counted 8 of the 35
clock gates with their test enable on ``test_mode`` and failed at every
corner, because it took the inverting buffer ``bufinv_8`` in the
``test_mode`` tree for a plain buffer. With that buffer counted as an
inverter (commit ``9cbcb94``), the report on the same sign-off netlist and
SPEF counts all 35 gates and passes at every corner with the same timing.
The scan-shift simulation of the routed netlist passed through all eight
chains.

14 Wide-bank derivative
=======================

The wide-bank derivative is the same RTL elaborated with the define
``ORW_WIDE_BANKS``. Its eight image banks are the kit's
``sky130_sram_1kbyte_1rw1r_32x256_8`` (256 words of 32 bits with a byte
write mask, 479.78 x 397.50 um) in place of the 8 x 1024 banks, and the two
terrain memories are those of the released build (specification, section
10.1). The ports, port budgets, register map, resets, clocks, test modes
and both grades are unchanged, so the rules of sections 5, 6, 7 and 11
apply to it.
The figures that those sections read from the 46% layout, such as register
places, chain lengths and slacks, do not. ARB_WEIGHT is stored and read back
but has no effect. The derivative has its own netlist, outline, pin plan and
hand-off views. ``make OUTLINE=wide views`` writes the views into
``build/wide/handoff/`` with the file names and rules of section 1. The
sign-off configurations are ``orw_engine_wide`` (80 MHz) and
``orw_engine_wide_90`` (90 MHz).

The figures of this section come from the derivative's layout of run 052
(sources of commit ``4e23fb8``, placement seed 1), read from its final DEF,
its pin plan and the abstract of its views, from its sign-off runs of both
grades there, and from the project's own checks and power scripts on that
layout. Timing, power and IR figures that involve the SRAMs are estimates,
because the SRAMs have a typical view only.

Both sign-off runs of run 052 passed 28 checks, among them timing,
electrical, clocks, power, IR drop, DRC, LVS, antennas and equivalence,
and five checks do not apply. Both failed the mutant check alone, on the
derivative's row in ``tb/pending``, which lists the full draw as open. The
full draw caught 26 of 30 mutants (86.7%, at least 85%) and the control
draw 18 of 20, so nothing failed under the row, and the check asks for the
row to be removed. It is removed from commit ``b86f4fc`` on, which run 052
did not include. By the design's own testbench alone, which is what binds
at a release, the full draw catches 23 of 30 (76.7%).

The main figures of the derivative are listed below against the 46% layout
of the same run.

============================ ============================ ============================
Figure                       Wide-bank (run 052)          46% (run 052)
============================ ============================ ============================
Logic cells, buffers and     33,510                       34,696
ties aside
Standard cells, fill and     44,131 (461,113 um2)         44,048 (461,005 um2)
taps aside
Registers                    6,063                        6,107
Cells named ``hold*``        729                          453
SRAM macros                  8 ``..._32x256_8`` and 2     8 ``..._8x1024_8`` and 2
                             ``..._32x512_8``             ``..._32x512_8``
Signal wire                  3,307 mm                     3,135 mm
Descent sequence, cycles     78,305 and 0.9415 at the     89,276 and 0.8258 at the
and sustained rate           workload placement, 80,117   workload placement, 91,348
                             and 0.9203 at the worst      and 0.8071 at the worst
                             placement found (run 051)    placement found (run 051)
============================ ============================ ============================

The cell, register, wire and workload figures of the derivative come from
both sign-off runs, which agree, and the hold-repair count from ``make
report-hold-cells``. The workload is that of section 8, run by the
sign-off's testbench on the derivative's RTL at the workload placement.
The figures at the worst placement found (interface document, section 6.3)
come from run 051 on the RTL of ``4e23fb8``, and the rate there is the one
that the derivative is held to.

14.1 Outline and pins
---------------------

The die is 2117.84 x 2540.48 um (5.380 mm2) with its origin at (0, 0), and
the core 2097.60 x 2518.72 um (4,560 sites by 926 rows) with its origin at
(10.12, 10.88). The core is 1.201 times as tall as it is wide. The
placed-design check of run 052 gave a starting utilization of 46.1%, the
synthesized cells (339,285 um2) and the ten macros (2,094,777 um2) over the
core area. The die is 2.2% under the limit of the specification, section
10.11.1.

Every signal pin is placed from the pin plan ``flow/pins/wide.pins``, which
``scripts/pin_plan.py`` writes from the derivative's macro field with the
spacing and keep-out of the 46% outline. The 489 signal pins of the
abstract of run 052 (``orw_engine.lef`` of the views) were compared with
the plan, and every shape equals the plan's. The pins keep the sides,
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
around the pins. The derivative's signal wire is 1,083 mm on met1,
1,111 mm on met2, 616 mm on met3, 496 mm on met4 and none on met5 (both
sign-off runs of run 052).

14.2 Macros
-----------

The macros of the final DEF of run 052 are listed below. The position is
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

The worst slacks of both sign-off runs of run 052 are listed below in ns,
by mode and corner. Hold counts the removal checks as well, whose worst is
+0.283 ns at ff_n40C_1v95. Hold and mode ``shift`` do not depend on the
core period.

====== ============== ============= ============= ============= ============= ==========
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold 80 MHz   Hold 90 MHz   Limit
====== ============== ============= ============= ============= ============= ==========
func   ss_100C_1v60   +1.591        +0.202        +0.272        +0.272        0
func   tt_025C_1v80   +3.846        +2.548        +0.165        +0.165        0
func   ff_n40C_1v95   +4.412        +3.023        +0.074        +0.074        0
shift  ss_100C_1v60   +14.854       +14.854       +0.272        +0.272        0
shift  tt_025C_1v80   +17.596       +17.596       +0.165        +0.165        0
shift  ff_n40C_1v95   +18.284       +18.284       +0.074        +0.074        0
====== ============== ============= ============= ============= ============= ==========

At 90 MHz the worst setup path at ss in mode ``func`` runs inside the
resampler, from ``u_resampler.sel_x_f1[6]`` to
``u_resampler.horizontal_product[0][3][17]``, and at tt and ff from the
pass-through input ``trk_in_data[92]`` to ``u_pass.stage1_data[92]``. At
80 MHz the worst setup path at ss and at ff is the same as at 90 MHz, and
at tt it runs from read port 0 of H1 to ``u_height.captured_posts[54]``, so
that figure is an estimate. The worst hold check at every corner runs
inside the height unit, from ``u_height.h3_e[17]`` to
``u_height.h_e[17]``. In mode ``shift`` the worst setup path at ss runs
from ``reg_req`` to ``u_regs.current[201]``, at tt from read port 0 of H1
to ``u_height.captured_posts[54]`` and at ff from read port 1 of B1 to
``u_resampler.window[0][30]``, so those two figures are estimates.

The budgets count from the reference pin that the sign-off picks, the
``core_clk`` or ``reg_clk`` register nearest the mean register arrival, at
each corner. Those arrivals are listed below in ns, as both sign-off runs
give them. They do not depend on the period, and they are the figures to
balance the chip's clock tree against (section 4).

============ ============== ============== ============================================
Clock        Corner         Mean register  Reference pin
                            arrival
============ ============== ============== ============================================
``core_clk`` ss_100C_1v60   4.145          ``u_resampler.horizontal_product[2][0][10]``
``core_clk`` tt_025C_1v80   2.224          ``u_walker.e_row[19]``
``core_clk`` ff_n40C_1v95   1.489          ``u_resampler.horizontal_product[0][1][15]``
``reg_clk``  ss_100C_1v60   2.619          ``u_regs.current[502]``
``reg_clk``  tt_025C_1v80   1.399          ``u_regs.rdata_q[8]``
``reg_clk``  ff_n40C_1v95   0.939          ``u_regs.current[502]``
============ ============== ============== ============================================

The ``core_clk`` registers arrive 0.36 ns earlier at ss than in the 46%
layout (4.505 ns in run 052), so a chip tree balanced to the 46% block
must be balanced again for the derivative.

The slack of the port budgets by interface group in mode ``func`` is listed
below, setup at ss_100C_1v60 at each grade and hold at ff_n40C_1v95, with
the worst path of each group at 90 MHz, which is also the worst at 80 MHz.
The figures were read from the slack rows of each sign-off's timing tables
(``timing/func/CORNER/sta.tsv``), which give the worst path of each
endpoint. An input port therefore appears only where it ends the worst path
of some register. At ss the rows name 449 of the 485 ports that mode
``func`` times (five bits of ``reg_addr``, 30 of ``reg_wdata`` and
``reg_write`` do not appear), and at ff 474. The clocks, ``scan_en`` and
``test_mode`` carry no budget in this mode.

========= === ======= ========= ========= =========================================================
Group     Dir Budget  Setup 80  Setup 90  Worst setup path at 90 MHz
              (ns)    MHz (ns)  MHz (ns)
========= === ======= ========= ========= =========================================================
fill_*    in  5.6     +1.671    +0.282    ``fill_valid`` to ``u_tiles.u_fill.fill_ready``
fill_*    out 5.6     +4.096    +2.707    ``u_tiles.u_fill.fill_ready`` to ``fill_ready``
treq_*    in  5.0     +2.386    +0.997    ``treq_ready`` to ``u_tiles.u_fill.order_parity_q[3]``
treq_*    out 5.0     +3.455    +2.066    ``u_tiles.u_request.treq_valid`` to ``treq_valid``
pix_*     in  4.4     +2.634    +1.245    ``pix_ready`` to ``u_out.beats_held[3]``
pix_*     out 4.4     +3.147    +1.758    ``u_out.read_index[2]`` to ``pix_data[0]``
trk_*     in  6.8     +2.353    +0.964    ``trk_in_data[13]`` to ``u_pass.stage1_data[13]``
trk_*     out 6.8     +3.352    +1.963    ``u_pass.stage2_data[82]`` to ``trk_out_data[82]``
reg_*     in  16.0    +14.854   +14.854   ``reg_req`` to ``u_regs.current[201]``
reg_*     out 16.0    +20.433   +20.433   ``u_regs.rdata_q[11]`` to ``reg_rdata[11]``
scan_*    in  5.0,    +4.177    +3.343    ``scan_in[1]`` to the scan input of ``u_height.h_height[14]``
              4.444,
              16.0
scan_*    out 5.0,    +5.089    +4.255    ``u_tiles.u_fill.queue_data[36]`` to ``scan_out[1]``
              4.444,
              16.0
========= === ======= ========= ========= =========================================================

The hold side of every budget is 0 ns. The hold slacks of the groups at
ff_n40C_1v95 are listed below, with the worst path of each. They are the
same at both grades, path for path.

========= === ========= =========================================================
Group     Dir Hold (ns) Worst hold path
========= === ========= =========================================================
fill_*    in  +0.166    ``fill_data[0]`` to ``u_tiles.u_fill.terrain_data[0]``
fill_*    out +0.577    ``u_tiles.u_fill.fill_ready`` to ``fill_ready``
treq_*    in  +0.243    ``treq_ready`` to ``u_tiles.u_fill.write_pointer[0]``
treq_*    out +0.266    ``u_tiles.u_request.treq_data[18]`` to ``treq_data[18]``
pix_*     in  +0.204    ``pix_ready`` to ``u_out.read_index[0]``
pix_*     out +0.439    ``u_out.buffer[196]`` to ``pix_data[4]``
trk_*     in  +0.221    ``trk_in_data[112]`` to ``u_pass.stage1_data[112]``
trk_*     out +0.248    ``u_pass.stage2_data[110]`` to ``trk_out_data[110]``
reg_*     in  +0.138    ``reg_req`` to ``u_regs.rdata_q[4]``
reg_*     out +0.418    ``u_regs.rdata_q[3]`` to ``reg_rdata[3]``
scan_*    in  +0.147    ``scan_in[7]`` to the scan input of ``u_regs.holding_q[457]``
scan_*    out +0.328    ``u_tiles.u_fill.queue_data[22]`` to ``scan_out[3]``
========= === ========= =========================================================

The fill stream's input ``fill_valid`` sets the least setup margin of the
ports, +0.282 ns at 90 MHz, against +0.591 ns in the 46% layout
(section 5). The tile request and output stream inputs follow at +0.997
and +1.245 ns. The worst hold of a port is the register port input
``reg_req``, +0.138 ns at ff, and the worst hold of the block is internal
(+0.074 ns). The scan budgets of chains 0 to 6 are 40% of the period
(5.0 ns at 80 MHz and 4.444 ns at 90 MHz) and that of chain 7 is 16.0 ns,
and the table gives the worst bit of all eight chains. The port slacks of
the views were not compared with these figures for the derivative.

14.4 Power
----------

The sign-off of each grade computes the workload power at tt_025C_1v80 in
mode ``func``, as section 8 describes, from the activity of the workload
placement. The derivative runs the descent sequence there in 78,305
cycles, against 89,276 cycles in the 46% layout. The results of run 052
are listed below against the 46% layout of the same run. Logic is the sum
of the clock tree, register and combinational power that the power check
reports, and the SRAM part is its macro power, which holds the Liberty
figure of the ten macros and the 5 mW for each macro that the limits
charge.

=============================== ========= ========= ========= ========= ==============================
Part                            Wide, 80  Wide, 90  46%, 80   46%, 90   Note
                                MHz (mW)  MHz (mW)  MHz (mW)  MHz (mW)
=============================== ========= ========= ========= ========= ==============================
Clock trees                     15.13     16.96     12.31     13.79
Registers                       17.43     19.52     17.04     19.08
Combinational logic             21.48     24.15     22.68     25.49
Logic                           54.04     60.62     52.03     58.37
Image banks, Liberty            3.26      3.66      13.62     15.31     Estimate
Terrain memories, Liberty       2.58      2.89      2.58      2.90      Estimate
SRAM adder of the limits        50.00     50.00     50.00     50.00     5 mW for each of ten macros
SRAMs                           55.83     56.55     66.20     68.20     Estimate
Total                           109.87    117.17    118.23    126.57    Estimate
=============================== ========= ========= ========= ========= ==============================

The split of the SRAM power between banks and terrain memories was read
from the instance tables of ``make OUTLINE=wide power``
(``build/wide/power``) and ``make power``. At 90 MHz the eight banks draw
0.449 to 0.464 mW each, 3.66 mW in all, within the estimate of 2.8 to
3.9 mW for the eight that the power document gives in section 7, and
11.6 mW less than the 8 x 1024 banks. At 80 MHz they draw 0.400 to
0.414 mW each, 3.26 mW in all against the estimate of 2.5 to 3.5 mW, and
10.4 mW less than the 8 x 1024 banks. The logic draws 2.0 mW more than the
46% layout at 80 MHz and 2.3 mW more at 90 MHz, most of it in the clock
trees, which hold 933 buffers and inverters against 645. Over the run the
derivative takes 107.9 uJ at 80 MHz and 102.4 uJ at 90 MHz, against 132.4
and 126.0 uJ in the 46% layout. At 1.80 V the totals are about 61 mA and
65 mA. ``make power`` gives 99.54 and 105.55 mW at ss_100C_1v60 and 116.61
and 124.73 mW at ff_n40C_1v95, the SRAM adder included, at 80 and 90 MHz.

The sign-off took the static IR drop with ideal supplies at all 370 strap
ends, at 1.80 V, with the power above. The results are listed below,
against a limit of 3% per rail. The average is the one that the IR report
gives.

======== ======== ============ ============ =========== ================================
Net      Grade    Worst drop   Average      Share       Worst place (um)
======== ======== ============ ============ =========== ================================
``VPWR`` 80 MHz   2.33 mV      1.57 mV      0.130%      ``_36651_`` at
                                                        (1019.13, 1270.24)
``VPWR`` 90 MHz   2.57 mV      1.71 mV      0.143%      The same
``VGND`` 80 MHz   2.37 mV      1.58 mV      0.132%      ``_36639_`` at
                                                        (1019.13, 1267.52)
``VGND`` 90 MHz   2.61 mV      1.72 mV      0.145%      The same
======== ======== ============ ============ =========== ================================

The 46% layout gives 2.53 mV (0.141%) at 80 MHz and 2.80 mV (0.155%) at
90 MHz on ``VPWR`` (section 3). ``make OUTLINE=wide power-ir`` reproduces
the sign-off's figures and gives 2.40 mV (0.123%) at 80 MHz and 2.65 mV
(0.136%) at 90 MHz at ff_n40C_1v95, the corner with the most power, the
worst of ``VPWR`` and ``VGND``. These are not sign-off figures.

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
run 052 (section 9).

======================================== ========== ========== ========== ========== =====
Result                                   Wide, 80   Wide, 90   46%, 80    46%, 90    Limit
                                         MHz        MHz        MHz        MHz
======================================== ========== ========== ========== ========== =====
Setup at ss_100C_1v60 with 5% OCV and    +1.591     +0.202     +1.577     +0.408     0
8% aging
Hold at ff_n40C_1v95                     +0.074     +0.074     +0.058     +0.058     0
======================================== ========== ========== ========== ========== =====

Both close at both grades. The worst paths are those of section 14.3. The
paths that start or end at an SRAM pin were read from the same tables at
90 MHz. The worst setup path from a bank's read port at ss runs from
``dout1[27]`` of B1 to ``u_resampler.window[0][27]`` at +1.293 ns, and from
a terrain memory from ``dout0[22]`` of H1 to ``u_height.h2_post11[6]`` at
+1.246 ns. The worst setup into an SRAM pin at ss is +1.234 ns, at
``csb1`` of H0 from ``u_proj.t_ox[9]``, and the worst hold into a bank at
ff is +0.369 ns, at ``din0[16]`` of B0 from the fill queue. These figures
are estimates, because the SRAM timing is. At 80 MHz the setup paths from
the read ports give +1.987 ns from B1 and +1.940 ns from H1, 0.694 ns more
than at 90 MHz, half the difference of the periods, because the SRAMs
launch their read data on the falling edge (specification, section 4.1).
The worst setup into an SRAM pin at 80 MHz is +2.623 ns at ``csb1`` of H0,
and the hold figures are those of 90 MHz.

The project's own checks of the outline in run 052 pass. ``make
check-views`` passed 256 items on the derivative's views against each of
its sign-offs, the scan-shift simulation on the routed netlist passed
through all eight chains, and the four-state reset runs passed on the
derivative's RTL in all three cases. The hold-repair cell check finds no
path within 0.5 ns of the worst setup slack at 90 MHz through a
hold-repair cell (1,454 paths to 238 endpoints). The clock tree and scan
enable reports ran as well, but their tables (sections 4 and 7) and the
spare cell reach of section 10 are not given for the derivative.
