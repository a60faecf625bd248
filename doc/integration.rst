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
registers and transfer rules are in ``doc/interface.rst``.

Every figure in this datasheet comes from the routed layout of sign-off run
021 (sources of commit ``9d01d39``) or from a query on that run's sign-off
netlist, SPEF and constraints, unless the text names another source. Where a
figure depends on the period, it is given for both grades. Run 021 signed the
layout off once for each grade, with ``signoff/orw_engine.toml`` at 80 MHz and
``signoff/orw_engine_90.toml`` at 90 MHz. Each gave SIGNOFF PASS with 30
checks passed, among them timing, electrical, clocks, power, IR drop, DRC,
LVS, antennas, equivalence and the record check against the figures of run
019. The other four (frozen, rebuilt, levels and faults) do not apply to
that run. Every project check of the run passed as well, the clock trunk
check among them (section 9). Release 2.0 was first released as commit
``4917f06``, whose release run (run 020) rebuilt the layout of run 019 from
a clean checkout with the same figures and passed ``signoff run --release``
at both grades. Release 2.0 was then made again as commit ``5ee1ffd``
(run 022), which rebuilt the layout of run 021 from a clean checkout with the
same figures and passed ``signoff run --release`` at both grades.
Timing, power and IR figures that involve the SRAMs are estimates, because
the SRAMs have a typical view only.

The main figures of the layout are listed below.

================================== ====================================
Figure                             Run 021
================================== ====================================
Logic cells                        32,966, buffers and ties aside
Standard cells                     42,822, fill and taps aside
Registers                          5,721 (4,650 on ``core_clk``, 1,071
                                   on ``reg_clk``)
SRAM macros                        10
================================== ====================================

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
On the views of run 021 it gave 256 passed and 0 failed against the 80 MHz
sign-off (``build/views_check``), and the same against the 90 MHz sign-off
with ``orw_engine_func_90mhz.sdc`` (``build/views_check_90``).

2 Outline and pins
==================

The die is 2123.82 x 2619.36 um (5.563 mm2) with its origin at (0, 0). The
core is 2103.58 x 2597.60 um with its origin at (10.12, 10.88). Signal pins sit
on all four edges, met2 on the north and south edges and met3 on the west
and east edges. The pins below were read from the DEF of run 021, and the
abstract's pin shapes equal them. Positions are pin centres in um along the
edge. Bits of a bus are not in index order along the edge, so the position
of each bit must be taken from ``orw_engine.lef``.

The north edge holds 197 pins on met2, each 0.14 x 0.485 um and reaching
the die edge at y = 2619.36, on the 0.46 um grid of the met2 tracks. They
are listed below from west to east.

============================ ===================== =========================================
Pins                         Centre x (um)         Note
============================ ===================== =========================================
``fill_data[63:0]``          803.39 to 893.09
``fill_valid``               966.23
``fill_ready``               966.69
``core_clk``                 994.75
``scan_in[7]``               1011.77
``scan_out[4]``, ``[0]``,    1015.45 to 1018.67    In that order
``[5]``, ``[6]``
``scan_in[6:3]``,            1019.13 to 1022.35    Alternating, ``scan_in[6]``
``scan_out[7]``, ``[2]``,                          westmost and ``scan_out[3]``
``[1]``, ``[3]``                                   eastmost
``scan_in[2:0]``             1022.81 to 1023.73    Bit 2 westmost
``scan_en``                  1024.19
``test_mode``                1024.65
``core_rst_n``               1025.11
``reg_wdata[31:0]``          1106.07 to 1250.51    Interleaved with the register port
                                                   pins below
``reg_rdata[31:0]``          1135.97 to 1249.59
``reg_addr[7:0]``            1149.77 to 1152.99
``reg_write``                1193.01
``reg_req``                  1195.77
``reg_ack``                  1198.07
``reg_rst_n``                1199.91
``reg_clk``                  1200.83
``treq_data[31:0]``          1250.97 to 1350.33    ``treq_ready`` and ``treq_valid``
                                                   between its bits
``treq_ready``               1252.81
``treq_valid``               1253.73
============================ ===================== =========================================

The south edge holds the 34 pins of the output stream on met2, of the same
size and pitch, with their shapes reaching the die edge at y = 0. They are
listed below from west to east.

==================== ===================== =========================================
Pins                 Centre x (um)         Note
==================== ===================== =========================================
``pix_data[31:0]``   1129.99 to 1193.93
``pix_valid``        1198.53               East of the bits of ``pix_data``
``pix_ready``        1200.37               East of the bits of ``pix_data``
==================== ===================== =========================================

The west and east edges hold the pass-through bus on met3, each pin 0.8 x
0.3 um and reaching the die edge, on the 0.68 um grid of the met3 tracks.
They are listed below from south to north.

======== ======================== ===================== ====================
Edge     Pins                     Centre y (um)         Shape x (um)
======== ======================== ===================== ====================
West     ``trk_in_data[127:0]``   1014.22 to 1114.18    0 to 0.8
West     ``trk_in_valid``         1114.86               0 to 0.8
East     ``trk_out_data[127:0]``  1014.22 to 1114.18    2123.02 to 2123.82
East     ``trk_out_valid``        1114.86               2123.02 to 2123.82
======== ======================== ===================== ====================

The valid pins and 88 of the 128 data bits sit at the same height on both
edges. Of the other 40 bits, 38 are one track (0.68 um) apart and two are two
tracks apart, so the bus crosses the block almost in a straight line. It
passes two register stages with no reset, the first near the west pins and
the second near the east pins (section 5).

The block uses met1 to met4 for signals and met1, met4 and met5 for the
supply grid. In run 021 the signal wire was 1,029 mm on met1, 920 mm on met2,
582 mm on met3, 458 mm on met4 and none on met5, and the sign-off found no
signal net above met4 and no supply net above met5.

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
all 382 strap ends, at 1.80 V, with the power of section 8 (134.3 mW at 80
MHz and 144.7 mW at 90 MHz, about 75 mA and 80 mA). The SRAMs count with the
power that their Liberty views give plus 5 mW each from the sign-off limits.
The results of run 021 are listed below, against a limit of 3% per rail. The
average is the one that the IR report gives. The
figures are estimates, because the SRAM power is.

======== ======== ============ ============ =========== ================================
Net      Grade    Worst drop   Average      Share       Worst place (um)
======== ======== ============ ============ =========== ================================
``VPWR`` 80 MHz   2.89 mV      1.77 mV      0.161%      ``clkbuf_2_2_0_core_clk`` at
                                                        (1090.66, 1536.80)
``VPWR`` 90 MHz   3.20 mV      1.94 mV      0.178%      The same
``VGND`` 80 MHz   2.87 mV      1.71 mV      0.159%      ``clkbuf_2_2_0_core_clk`` at
                                                        (1090.66, 1539.52)
``VGND`` 90 MHz   3.17 mV      1.87 mV      0.176%      The same
======== ======== ============ ============ =========== ================================

The figures hold for a chip grid that feeds the strap ends on both edges
with negligible resistance of its own.

4 Clocks
========

``core_clk`` and ``reg_clk`` enter on the north edge and drive their own
trees. The clocks are asynchronous. The block synchronizes every crossing
itself, so the chip's constraints need no exception between its ports beyond
those in the block's SDC. Every input, the clocks included, is timed as
driven by a ``sky130_fd_sc_hd__buf_2``. At the slow corner the clock pins
load that driver with 19.9 fF (``core_clk``) and 11.4 fF (``reg_clk``), and
their rising transitions are 0.166 ns and 0.105 ns (path reports of the
sign-off, ``timing/func/ss_100C_1v60/setup.rpt``).

The clock figures below come from the clock-tree reports of run 021
(``build/cons/clock_tree``). They do not depend on the period, so they hold
for both grades, and mode ``shift`` gave the same figures as ``func`` at
every corner, because the tree is the same. Insertion delay runs from the
clock port to the clock pins of the registers and SRAMs. Its least and most
values pair the earliest early arrival with the latest late one, so their
spread holds the derate between early and late as well as the spread
between pins. The mean register arrival is the midpoint of early and late,
averaged over the registers, and it is the figure to balance the chip's tree
against, because the port budgets of section 5 refer to it. Register skew is
the spread of those midpoints over the 4,650 ``core_clk`` and 1,071
``reg_clk`` registers, spare flops aside. The SRAM offset is the range of
arrival at the 20 SRAM clock pins (``clk0`` and ``clk1`` of each macro)
against the mean register arrival. All times are in ns.

============ ============== ======= ======= ============== ========= ==============
Clock        Corner         Least   Most    Mean register  Register  SRAM offset
                                                           skew
============ ============== ======= ======= ============== ========= ==============
``core_clk`` ss_100C_1v60   3.93    5.11    4.48           0.29      -0.18 to +0.24
``core_clk`` tt_025C_1v80   2.17    2.64    2.38           0.16      -0.10 to +0.13
``core_clk`` ff_n40C_1v95   1.45    1.76    1.59           0.11      -0.07 to +0.09
``reg_clk``  ss_100C_1v60   2.20    2.68    2.44           0.07      none
``reg_clk``  tt_025C_1v80   1.20    1.38    1.29           0.05      none
``reg_clk``  ff_n40C_1v95   0.80    0.93    0.86           0.04      none
============ ============== ======= ======= ============== ========= ==============

The most ``core_clk`` delay at every corner is at ``clk1`` of bank 4
(``u_tiles.g_bank[4].u_bank.u_macro``), which is also the latest SRAM clock
pin at ss. The least is at ``clk1`` of the terrain memory
``u_height.u_h0.u_macro`` at every corner. Early and late arrival of one
``core_clk`` register differ by up to 0.78 ns at ss because of the long-life
derates. The worst transition in the trees is 0.328 ns at ss
(``clkbuf_5_3_0_core_clk/A``, ``build/cons/clock_slew``), against the
block's limit of 0.5 ns.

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
query (``find_timing_paths`` in OpenSTA) on the sign-off netlist and
ss_100C_1v60 SPEF of run 021 (``build/signoff/orw_engine/layout/final.v`` and
``parasitics/ss_100C_1v60.spef``, which the 90 MHz sign-off shares but for
the date in the SPEF header), with the ``func`` constraints and the slow
corner's derates, once with ``CORE_PERIOD`` at 12.5 ns and once at 11.111 ns.
Locations are cell centres from the DEF of the run. For each port the worst
path was taken, so an input that reaches many registers is given by the one
at the end of its worst path. The worst path of every port ends at the
same register at both grades. For a bus the table gives the register array,
the range of its cell centres and the worst slack of all its bits. Where the
sign-off's reports list the same path at 80 MHz, the query agrees with them
within 2 ps.

======================= === ============================= ============ ==================== ======== ========
Ports                   Dir Register                      Unit         Location (um)        Slack 80 Slack 90
                                                                                            MHz (ns) MHz (ns)
======================= === ============================= ============ ==================== ======== ========
``fill_valid``          in  ``u_fill.fill_ready``         ``u_tiles``  (1096.0, 1948.9)     1.843    0.454
``fill_data[63:0]``     in  ``u_fill.queue_data[*]``      ``u_tiles``  x 733.9 to 1053.2,   2.365    0.976
                                                                       y 2509.2 to 2590.8
``fill_ready``          out ``u_fill.fill_ready``         ``u_tiles``  (1096.0, 1948.9)     4.502    3.113
``treq_ready``          in  ``u_fill.fill_ready``         ``u_tiles``  (1096.0, 1948.9)     2.087    0.698
``treq_valid``          out ``u_request.treq_valid``      ``u_tiles``  (1274.7, 1973.4)     4.510    3.121
``treq_data[31:0]``     out ``u_request.treq_data[*]``    ``u_tiles``  x 1255.1 to 1446.0,  4.367    2.978
                                                                       y 1921.7 to 2604.4
``pix_ready``           in  ``beat_row[4]``               ``u_walker`` (1426.7, 1927.1)     2.555    1.166
``pix_valid``           out ``beats_held[1]``             ``u_out``    (1394.5, 1127.4)     3.926    2.537
``pix_data[31:0]``      out ``read_index[*]``             ``u_out``    x 1284.3 to 1286.8,  2.309    0.920
                                                                       y 1122.0 to 1124.7
``trk_in_valid``        in  ``stage1_valid``              ``u_pass``   (147.9, 1116.6)      2.885    1.496
``trk_in_data[127:0]``  in  ``stage1_data[*]``            ``u_pass``   x 18.6 to 205.6,     2.346    0.957
                                                                       y 1007.8 to 1122.0
``trk_out_valid``       out ``stage2_valid``              ``u_pass``   (1947.4, 1119.3)     3.521    2.132
``trk_out_data[127:0]`` out ``stage2_data[*]``            ``u_pass``   x 1919.8 to 2103.3,  3.153    1.764
                                                                       y 1010.5 to 1119.3
``reg_req``             in  ``rdata_q[22]``               ``u_regs``   (1193.0, 2239.9)     15.786   15.786
``reg_write``           in  ``rdata_q[22]``               ``u_regs``   (1193.0, 2239.9)     15.830   15.830
``reg_addr[7:0]``       in  ``rdata_q[*]``                ``u_regs``   x 1179.7 to 1201.3,  14.496   14.496
                                                                       y 2112.1 to 2239.9
``reg_wdata[31:0]``     in  ``current[*]`` (30 bits),     ``u_regs``   x 1104.7 to 1369.2,  17.918   17.918
                            ``refused_q``, the clock gate              y 1935.3 to 2506.5
                            ``u_holding_gate``
``reg_ack``             out ``ack_q``                     ``u_regs``   (1189.8, 2536.4)     21.911   21.911
``reg_rdata[31:0]``     out ``rdata_q[*]``                ``u_regs``   x 1136.4 to 1230.7,  20.835   20.835
                                                                       y 2101.2 to 2528.2
======================= === ============================= ============ ==================== ======== ========

``fill_valid`` into ``u_tiles.u_fill.fill_ready`` is the worst port path
at both grades. The 128 data registers of the fill queues take
``fill_data`` straight from the port and are held near the fill pins by a
placement region, so their centres lie 29 to 110 um from the north edge.
``pix_data`` leaves ``u_out`` through the read multiplexer of the output
buffer, selected by ``read_index``, and ``pix_valid`` is decoded from the
count of held beats (``beats_held``). Every other output comes straight from
its register. The worst setup path of the block at sign-off is internal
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
reset. The full behaviour of each reset, and of both together, is in
``doc/interface.rst`` section 7.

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
sign-off netlist of run 021 by following each ``scan_in`` through the flops'
scan inputs and outputs and the buffers and inverters between them, and they
agree with the stitch log and the placed-design check. Together the chains
hold all 5,721 registers of the block, the validity flop of the pixel floor
(``u_resampler.f_ok``) among them. The 24 spare flops belong to no chain.

===== ============ ====== ============== =============== ===================================== ====================================
Chain Clock        Flops  ``scan_in``    ``scan_out``    First flop                            Last flop
                          x (um)         x (um)
===== ============ ====== ============== =============== ===================================== ====================================
0     ``core_clk`` 664    1023.73        1016.83         ``u_proj.u_fold.folded[5][31]``       ``u_proj.u_fold.product[21]``
1     ``core_clk`` 664    1023.27        1021.43         ``u_tiles.u_fill.queue_data[16]``     ``u_tiles.u_fill.queue_data[18]``
2     ``core_clk`` 664    1022.81        1020.51         ``u_tiles.u_fill.queue_data[126]``    ``u_tiles.u_fill.queue_data[101]``
3     ``core_clk`` 665    1021.89        1022.35         ``u_tiles.u_fill.queue_data[40]``     ``u_tiles.phase[2]``
4     ``core_clk`` 664    1020.97        1015.45         ``u_regs.shadow_q[301]``              ``u_tiles.u_request.treq_data[23]``
5     ``core_clk`` 664    1020.05        1017.75         ``u_tiles.u_request.treq_data[29]``   ``u_walker.e_row[79]``
6     ``core_clk`` 665    1019.13        1018.67         ``u_regs.shadow_q[285]``              ``u_tiles.u_fill.order_slot_q[9]``
7     ``reg_clk``  1,071  1011.77        1019.59         ``u_regs.ack_q``                      ``u_regs.holding_q[278]``
===== ============ ====== ============== =============== ===================================== ====================================

Both clocks shift at 40 ns (25 MHz), with the port budgets of section 5.
Chain 7 sets the length of a load, 1,071 shift cycles or 42.84 us.

``scan_en`` is timed in mode ``shift`` to all 5,721 flops through a tree of
458 nets. It has one input budget, 16.0 ns against ``core_clk``. Its 1,071
pins on chain 7 are timed from that launch into ``reg_clk``, setup and hold,
because in ``shift`` both clocks come from the tester at 40 ns. The figures
of run 021 (``build/cons/scan_enable``) are listed below, the worst over all
pins. The data transition limit is 1.0 ns.

============== ============ ========== ============ =====================================================
Corner         Setup (ns)   Hold (ns)  Slew (ns)    Worst pins
============== ============ ========== ============ =====================================================
ss_100C_1v60   +18.431      +0.438     0.536        Setup ``u_regs.current[61]``, hold
                                                    ``u_proj.u_fold.operand_pose[3]``, slew
                                                    ``u_walker.e[13]``
tt_025C_1v80   +20.891      +0.436     0.324        Setup and slew as at ss, hold
                                                    ``u_regs.shadow_q[95]``
ff_n40C_1v95   +21.790      +0.281     0.268        Setup and slew as at ss, hold
                                                    ``u_regs.shadow_q[457]``
============== ============ ========== ============ =====================================================

In mode ``func`` the sign-off holds ``scan_en`` at 0, and both functional SDC
files of the hand-off do the same.

8 Power
=======

Power was computed by the sign-off of each grade at one corner only,
tt_025C_1v80 in mode ``func``, on the routed netlist with its parasitics. The
activity came from a zero-delay simulation of the netlist running the
descent sequence of ``doc/interface.rst`` section 6.3 at the grade's own
period: 90,389 ``core_clk`` cycles in 1.130 ms at 12.5 ns, and 1.005 ms at
the 11.112 ns that the testbench runs for the 90 MHz grade. Glitch power is
left out. The results of run 021 are listed below.

================================== ========== ========== ====================================
Part                               80 MHz     90 MHz     Note
                                   (mW)       (mW)
================================== ========== ========== ====================================
Clock trees                        11.6       13.0
Registers                          15.6       17.4
Combinational logic                23.9       26.9
SRAMs                              83.2       87.4       Estimate, 33.2 and 37.4 mW from
                                                         their Liberty views and 5 mW each
                                                         from the sign-off limits
Total                              134.3      144.7      Estimate, 151.8 uJ and 145.4 uJ
                                                         over the run
================================== ========== ========== ====================================

Of the 84.3 mW (80 MHz) and 94.7 mW (90 MHz) that the Liberty views give,
57.0 and 64.0 mW are internal, 27.2 and 30.6 mW switching, and 0.11 mW
leakage at both. At 1.80 V the totals are about 75 mA and 80 mA. Power at
ss_100C_1v60 and ff_n40C_1v95 was not computed, and no figure is given for
them.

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
at both grades. The worst slacks of run 021 are listed below, in ns. Hold
and mode ``shift`` do not depend on the core period, so their figures are
the same at both grades. At 90 MHz the worst setup path at ss in mode
``func`` runs from ``u_regs.shadow_q[405]`` to ``u_proj.p1_term_z[20]``. At
80 MHz it runs from read port 1 of bank 4
(``u_tiles.g_bank[4].u_bank.u_macro``, launched on the falling edge) to
``u_resampler.window[0][21]``, so that figure is an estimate, and the path
from ``u_regs.shadow_q[405]`` follows at +1.590 ns.

====== ============== ============= ============= ==========
Mode   Corner         Setup 80 MHz  Setup 90 MHz  Hold
====== ============== ============= ============= ==========
func   ss_100C_1v60   +1.543        +0.201        +0.297
func   tt_025C_1v80   +3.603        +2.694        +0.189
func   ff_n40C_1v95   +4.341        +3.138        +0.089
shift  ss_100C_1v60   +14.496       +14.496       +0.297
shift  tt_025C_1v80   +17.353       +17.353       +0.189
shift  ff_n40C_1v95   +18.091       +18.091       +0.089
====== ============== ============= ============= ==========

Hold was repaired at each corner with that corner's own derates. Repair
added 1,163 cells (5,298.8 um2) and resized 70, and none of them lies on a
path within 0.5 ns of the worst setup slack at 90 MHz (2,177 paths to 231
endpoints, ``build/cons/hold_cells.log``).

The grade also asks for every clock trunk net, from each root up to the
inputs of the last buffer level, to be routed on met3 and met4 at double
the default width and spacing (0.6 um and 0.6 um). In run 021 all 269 trunk
nets carry this rule (``clock_trunk``), and the project's clock trunk check
on the routed DEF passes (``build/cons/check_clock_trunk.log``). Its result
is listed below.

============================== ==============================================
Item                           Run 021
============================== ==============================================
Trunk nets checked             269 (618 leaf nets aside)
Carrying ``clock_trunk``       269
Nets with wire off the rule    0
Segments checked               5,618, over 77.9 mm of wire
Pin-access stubs left out      2,503
Items off the rule             0
Unrouted                       0
Check                          PASS
============================== ==============================================

A stub is a wire that lies wholly within 3 um of one of the net's own pins.
Each trunk net leaves the pins of its buffers on met1 and met2 at the default
width before it reaches met3 and met4, so the stubs are not held to the
rule.

Once the tree is built, each tree cell on a trunk net is mirrored where that
turns its input pin toward its driver and its output pin toward its loads
(366 cells at the tree stage and 1 after global route). Detailed route then
left 2 trunk nets with 4 pieces off the rule, and trunk repair mended both
by mirroring one clock buffer of each, after which no trunk net was off the
rule (``build/flow/reports/droute_trunks.rpt``). The two nets are listed
below.

============================ ====== ======================================= ===========================
Net                          Pieces Place (um)                              Buffer mirrored
============================ ====== ======================================= ===========================
``clknet_leaf_4_core_clk``   2      x 1148.16 to 1148.54,                   ``clkbuf_leaf_4_core_clk``
                                    y 1683.87 to 1684.60
``clknet_2_2__f__00266_``    2      x 1283.86 to 1284.24,                   ``clkbuf_leaf_11__00266_``
                                    y 1917.79 to 1918.52
============================ ====== ======================================= ===========================

The ECO stage lists any trunk net still off the rule, and in run 021 it
listed none. The trunk check reads the non-default rule of each piece, its
width and the rule's spacing, and does not measure the drawn distance from a
trunk to its neighbouring wires. The router writes any piece where it could
not keep the rule's spacing as a taper at the default width, which the check
counts as narrower than the rule. The sign-off's own routing check holds
nets with a non-default rule to the LEF's spacing, not to the rule's, so the
double spacing is not measured on the drawn layout by either check.

10 Spare cells
==============

A field of 384 spare cells in 24 groups of 16, with 72 tie cells, serves a
metal-only change after tape-out. In run 021 every spare cell and every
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
likely, as ``build/flow/logs/place.log`` records. Group 07 stands at the
centre of the output packer's cells, and group 22 at the centre of the
register file's read data registers. The flop of group 22 is on a leaf net of the ``reg_clk`` tree,
and the other 23 spare flops are on leaf nets of the ``core_clk`` tree. The
extents of the groups in the DEF of run 021 are listed below, in um.

======= ====================== ====================== ===============================
Group   x                      y                      Note
======= ====================== ====================== ===============================
00      830.30 to 884.58       261.12 to 266.56
01      983.94 to 1039.14      261.12 to 266.56
02      1139.42 to 1191.40     258.40 to 266.56
03      1292.60 to 1351.02     261.12 to 266.56
04      829.84 to 887.34       682.72 to 688.16
05      984.86 to 1039.60      680.00 to 688.16
06      1138.50 to 1195.54     682.72 to 688.16
07      1224.06 to 1276.04     777.92 to 783.36       At the output packer
08      830.30 to 885.04       1101.60 to 1107.04
09      983.94 to 1042.36      1101.60 to 1107.04
10      1139.42 to 1194.62     1098.88 to 1107.04
11      1292.60 to 1345.96     1101.60 to 1107.04
12      830.30 to 887.34       1520.48 to 1525.92
13      982.56 to 1039.60      1520.48 to 1525.92
14      1138.50 to 1195.54     1520.48 to 1525.92
15      1292.60 to 1345.04     1520.48 to 1525.92
16      828.46 to 887.34       1939.36 to 1944.80
17      984.86 to 1039.60      1936.64 to 1944.80
18      1139.42 to 1195.54     1936.64 to 1944.80
19      1291.68 to 1345.04     1936.64 to 1944.80
20      829.84 to 885.04       2360.96 to 2366.40
21      984.86 to 1038.68      2358.24 to 2366.40
22      1179.90 to 1233.72     2290.24 to 2298.40     At the read data registers,
                                                      flop on ``reg_clk``
23      1292.60 to 1349.64     2360.96 to 2366.40
======= ====================== ====================== ===============================

11 Software rules
=================

A map wider than one strip is issued as one start command per strip
(``doc/interface.rst`` section 6.2). The output of each start is in row
order. A new image needs KEEP_TILES at 0, and a terrain patch that changed
needs LOAD_TERRAIN at 1. The first start after a core reset reloads the
terrain in any case.

12 Extraction of the hand-off views
===================================

The hand-off views are written by ``make views`` from the database after the
ECO and antenna stages, before the sign-off runs. In run 021 the antenna
stage found no failing pin and added no repeater. Layout, abstract and
netlists carry no parasitics. The SPEF of each corner is extracted the way
the sign-off extracts it. ``openroad`` reads the routed DEF with the cell and
SRAM LEFs and extracts it with the kit's rules of the corner
(``rules.openrcx.sky130A.max``, ``nom`` and ``min.calibre``) and the kit's
resistance of each cut. The Liberty models and the reference
pins of the SDC are built on that SPEF, so that the models reproduce the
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
more capacitance than the sign-off's at ss_100C_1v60. In run 021 both SPEF
sets hold the same 44,867 nets by the same names, and the hand-off files
equal the sign-off's line for line but for the date in the header. The total
capacitance of each is listed below.

============== ================= ================= =========
Corner         Hand-off (pF)     Sign-off (pF)     Ratio
============== ================= ================= =========
ss_100C_1v60   521.90            521.90            1.000
tt_025C_1v80   478.52            478.52            1.000
ff_n40C_1v95   432.33            432.33            1.000
============== ================= ================= =========

The reference pins of the hand-off SDC differ from those that the sign-off
picks at ss_100C_1v60, ``u_walker.e[93]`` against ``u_walker.e_row[90]``
for the ``core_clk`` budgets and ``u_regs.holding_q[78]`` against
``u_regs.holding_q[380]`` for the ``reg_clk`` budgets, and the port slacks at
ss agree within 0.2 ps. The sign-off picks its reference pins again at each
corner, while the hand-off SDC keeps those of ss, so the port slacks of the
views differ from the sign-off's by up to 18 ps at tt and 22 ps at ff, at
either grade. The worst slacks of the views against the sign-off, as
``make check-views`` gave them for run 021 with each corner's own derates,
are listed below.

=========================================== ======== =========== =========== ==========
Figure (mode ``func``)                      Grade    Views (ns)  Sign-off    Difference
=========================================== ======== =========== =========== ==========
Worst setup slack, ss_100C_1v60             80 MHz   +1.543      +1.543      0.000
Worst hold slack, ss_100C_1v60              80 MHz   +0.297      +0.297      0.000
Worst setup slack, ff_n40C_1v95             80 MHz   +4.341      +4.341      0.000
Worst hold slack, ff_n40C_1v95              80 MHz   +0.088      +0.089      -0.001
Worst setup slack, ss_100C_1v60             90 MHz   +0.201      +0.201      0.000
Worst hold slack, ss_100C_1v60              90 MHz   +0.297      +0.297      0.000
Worst setup slack, ff_n40C_1v95             90 MHz   +3.160      +3.138      +0.022
Worst hold slack, ff_n40C_1v95              90 MHz   +0.088      +0.089      -0.001
=========================================== ======== =========== =========== ==========

At 90 MHz the worst setup path at tt and ff is a pass-through input
(``trk_in_data[25]`` into ``u_pass.stage1_data[25]``), whose budget counts
from the reference pin of ss, so the views are 22 ps optimistic for setup at
ff (18 ps at tt). At 80 MHz the worst setup paths are internal and agree
exactly. The worst hold path at tt and ff runs from ``reg_req`` into
``u_regs.ack_q`` at both grades, and the views read it up to 1 ps lower
than the sign-off. With the slow corner's derates that the SDC files carry,
the views read lower than the sign-off at tt and ff (at ff_n40C_1v95 and 80
MHz, setup +4.157 ns and hold +0.019 ns), which is why section 1 asks a chip
team to replace those lines. Each Liberty model reproduces the flat timing
of its own SPEF within 10.3 ps at every port checked. A chip team
that times the block flat should read the hand-off SPEF with the hand-off
SDC of its grade, so that its figures agree with the models. The sign-off's
own SPEF of run 021 is written with the sign-off output of each grade
(``parasitics/CORNER.spef``).
