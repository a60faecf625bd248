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
``sky130_sram_2kbyte_1rw1r_32x512_8`` terrain memories) and runs ``core_clk``
at 80 MHz and ``reg_clk`` at 25 MHz. Ports, registers and transfer rules are
in ``doc/interface.rst``.

Every figure in this datasheet comes from the routed layout of sign-off run
013 (``runs/013_closure.rst``, sources of commit ``cd2aaab``) or from a query
on that run's database, SPEF and constraints, unless the text names another
source. The sign-off of run 013 gave SIGNOFF PASS with 29 checks passed, among
them timing, electrical, clocks, power, IR drop, DRC, LVS, antennas and
equivalence. The other five (frozen, rebuilt, levels, faults and record) do
not apply to that run. Release 1.0 (commit ``d859035``, run 014) rebuilt
the block from a clean checkout with the same figures and passed
``signoff run --release``. Timing, power and IR figures that involve the
SRAMs are estimates, because the SRAMs have a typical view only.

The main figures of the layout are listed below.

================================== ====================================
Figure                             Run 013
================================== ====================================
Logic cells                        30,672, buffers and ties aside
Standard cells                     41,398, fill and taps aside
Registers                          5,720 (4,649 on ``core_clk``, 1,071
                                   on ``reg_clk``)
SRAM macros                        10
================================== ====================================

The hand-off views are written by ``make views`` into ``build/handoff/``
from the database after the ECO stage. The files are listed below.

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
``orw_engine_func.sdc``         Constraints of mode ``func``
``orw_engine_shift.sdc``        Constraints of mode ``shift``
=============================== ==================================================

The Liberty models are written with the constraints of mode ``func``, and
each carries the derates of its own corner. No arc of the models passes
through an SRAM, and each model states this in a comment ("Pins with such
arcs: none"). An arc through an SRAM would be marked there as an estimate.
The two SDC files stand alone and carry the slow corner's derates, so a chip
team that times the block at tt or ff with its own derates must replace
their seven ``set_timing_derate`` lines.

Release 1.1 is handed over the same way, by ``make eco1-views`` into
``build/handoff_1_1/`` from the database of the 1.1 change, with the same
files. Its cells, places, pins, outline and base layers are those of 1.0,
so the outline, pins, supplies, clocks, test and power of this datasheet hold
for both. Only the 34 changed nets' wires, the functions of section 10.1 and
the timing figures of run 015 differ.

``make check-views`` compares the views with the sign-off (GDS in KLayout,
LEF and netlists against the DEF, SPEF capacitance, flat and model timing).
On the views of run 013 it gave 256 passed and 0 failed
(``build/views_check``).

2 Outline and pins
==================

The die is 2123.82 x 2619.36 um (5.563 mm2) with its origin at (0, 0). The
core is 2103.58 x 2597.60 um with its origin at (10.12, 10.88). Signal pins sit
on all four edges, met2 on the north and south edges and met3 on the west
and east edges. The pins below were read from the DEF of run 013, and the
abstract's pin shapes equal them. Positions are pin centres in um along the
edge. Bits of a bus are not in index order along the edge, so the position
of each bit must be taken from ``orw_engine.lef``.

The north edge holds 197 pins on met2, each 0.14 x 0.485 um and reaching
the die edge at y = 2619.36, on the 0.46 um grid of the met2 tracks. They
are listed below from west to east.

==================== ===================== =========================================
Pins                 Centre x (um)         Note
==================== ===================== =========================================
``fill_data[63:0]``  790.05 to 906.43
``fill_valid``       966.23
``fill_ready``       966.69
``core_clk``         994.75
``scan_in[7:3]``     1011.77 to 1013.61    Bit 7 westmost
``scan_out[7:0]``    1019.13 to 1022.35    Bit 0 westmost, in index order
``scan_in[2:0]``     1022.81 to 1023.73    Bit 2 westmost
``scan_en``          1024.19
``test_mode``        1024.65
``core_rst_n``       1025.11
``reg_wdata[31:0]``  1112.97 to 1250.51    Interleaved with the register port
                                           pins below
``reg_rdata[31:0]``  1129.53 to 1181.05
``reg_rst_n``        1150.69
``reg_write``        1154.83
``reg_req``          1159.43
``reg_ack``          1160.81
``reg_addr[7:0]``    1186.57 to 1191.63
``reg_clk``          1194.39
``treq_data[31:0]``  1250.97 to 1307.09    ``treq_ready`` and ``treq_valid``
                                           between its bits
``treq_ready``       1255.57
``treq_valid``       1256.03
==================== ===================== =========================================

The south edge holds the 34 pins of the output stream on met2, of the same
size and pitch, with their shapes reaching the die edge at y = 0. They are
listed below from west to east.

==================== ===================== =========================================
Pins                 Centre x (um)         Note
==================== ===================== =========================================
``pix_data[31:0]``   1129.07 to 1211.87
``pix_valid``        1194.85               Between the bits of ``pix_data``
``pix_ready``        1195.77               Between the bits of ``pix_data``
==================== ===================== =========================================

The west and east edges hold the pass-through bus on met3, each pin 0.8 x
0.3 um and reaching the die edge, on the 0.68 um grid of the met3 tracks.
They are listed below from south to north.

======== ======================== ===================== ====================
Edge     Pins                     Centre y (um)         Shape x (um)
======== ======================== ===================== ====================
West     ``trk_in_data[127:0]``   1014.22 to 1114.86    0 to 0.8
West     ``trk_in_valid``         1069.30               0 to 0.8
East     ``trk_out_data[127:0]``  1014.22 to 1114.86    2123.02 to 2123.82
East     ``trk_out_valid``        1069.30               2123.02 to 2123.82
======== ======================== ===================== ====================

The valid pins and 113 of the 128 data bits sit at the same height on both
edges, and the other 15 bits are one track (0.68 um) apart, so the bus
crosses the block almost in a straight line. It passes two register stages
with no reset, the first near the west pins and the second near the east
pins (section 5).

The block uses met1 to met4 for signals and met1, met4 and met5 for the
supply grid. In run 013 the signal wire was 982 mm on met1, 840 mm on met2,
574 mm on met3, 382 mm on met4 and none on met5, and the sign-off found no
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

The sign-off of run 013 took the static IR drop with ideal supplies at all
382 strap ends, at 1.80 V, with the power of section 8 (135.2 mW, about 75
mA). The SRAMs count with the power that their Liberty views give plus 5 mW
each from the sign-off limits. The results are listed below, against a limit
of 3% per rail. They are estimates, because the SRAM power is.

======== ============ ============ =========== ====================================
Net      Worst drop   Average      Share       Worst place (um)
======== ============ ============ =========== ====================================
``VPWR`` 2.86 mV      1.81 mV      0.159%      ``_50070_`` at (1139.88, 1428.00)
``VGND`` 2.84 mV      1.74 mV      0.158%      ``clkbuf_0__00257_`` at (1035.46,
                                               1637.44)
======== ============ ============ =========== ====================================

The figures hold for a chip grid that feeds the strap ends on both edges
with negligible resistance of its own.

4 Clocks
========

``core_clk`` and ``reg_clk`` enter on the north edge and drive their own
trees. The clocks are asynchronous. The block synchronizes every crossing
itself, so the chip's constraints need no exception between its ports beyond
those in the block's SDC. Every input, the clocks included, is timed as
driven by a ``sky130_fd_sc_hd__buf_2``. At the slow corner the clock pins
load that driver with 20.6 fF (``core_clk``) and 24.6 fF (``reg_clk``), and
their rising transitions are 0.171 ns and 0.201 ns.

The clock figures below come from the clock-tree reports of run 013
(``build/cons/clock_tree``). Mode ``shift`` gave the same figures as
``func`` at every corner, because the tree is the same. Insertion delay runs
from the clock port to the clock pins of the registers and SRAMs. Its least
and most values pair the earliest early arrival with the latest late one, so
their spread holds the derate between early and late as well as the spread
between pins. The mean register arrival is the midpoint of early and late,
averaged over the registers, and it is the figure to balance the chip's tree
against, because the port budgets of section 5 refer to it. Register skew is
the spread of those midpoints over the 4,649 ``core_clk`` and 1,071
``reg_clk`` registers, spare flops aside. The SRAM offset is the range of
arrival at the 20 SRAM clock pins (``clk0`` and ``clk1`` of each macro)
against the mean register arrival. All times are in ns.

============ ============== ======= ======= ============== ========= ==============
Clock        Corner         Least   Most    Mean register  Register  SRAM offset
                                                           skew
============ ============== ======= ======= ============== ========= ==============
``core_clk`` ss_100C_1v60   3.44    4.39    3.96           0.26      -0.14 to +0.05
``core_clk`` tt_025C_1v80   1.92    2.27    2.11           0.11      -0.08 to +0.05
``core_clk`` ff_n40C_1v95   1.29    1.53    1.41           0.09      -0.05 to +0.04
``reg_clk``  ss_100C_1v60   2.37    2.89    2.63           0.08      none
``reg_clk``  tt_025C_1v80   1.30    1.52    1.41           0.08      none
``reg_clk``  ff_n40C_1v95   0.87    1.02    0.95           0.06      none
============ ============== ======= ======= ============== ========= ==============

The least ``core_clk`` delay at every corner is at the spare flop
``spare_05_sdfxtp_1_18``, and the most at tt is at ``spare_22_sdfxtp_1_18``.
Spare flops launch and capture nothing. Early and late arrival of one
``core_clk`` register differ by up to 0.69 ns at ss because of the long-life
derates. The worst transition in the trees is 0.327 ns at ss
(``clkbuf_leaf_292_core_clk/A``, ``build/cons/clock_slew``), against the
block's limit of 0.5 ns.

5 Port budgets
==============

A budget is the external input or output delay in ns against the clock at
the block's mean register arrival (section 4). The SDC takes the register
nearest the mean as the reference pin of every budget. The hold side of
every budget is 0 ns. Every input is driven by a ``sky130_fd_sc_hd__buf_2``
and every output drives 15 fF. The uncertainty is 0.4 ns for setup and 50 ps
for hold in every mode. The budgets of mode ``func`` are listed below.

=================== ======================================== ============ ==============
Interface           Ports                                    Clock        Budget (ns)
=================== ======================================== ============ ==============
Fill stream         ``fill_valid``, ``fill_data``,           ``core_clk`` 5.6 of 12.5
                    ``fill_ready``
Tile request        ``treq_valid``, ``treq_data``,           ``core_clk`` 5.0 of 12.5
                    ``treq_ready``
Output stream       ``pix_valid``, ``pix_data``,             ``core_clk`` 4.4 of 12.5
                    ``pix_ready``
Pass-through        ``trk_in_*``, ``trk_out_*``              ``core_clk`` 6.8 of 12.5
Register port       ``reg_req``, ``reg_write``,              ``reg_clk``  16.0 of 40
                    ``reg_addr``, ``reg_wdata``,
                    ``reg_ack``, ``reg_rdata``
Scan chains 0 to 6  ``scan_in[6:0]``, ``scan_out[6:0]``      ``core_clk`` 5.0 of 12.5
Scan chain 7        ``scan_in[7]``, ``scan_out[7]``          ``reg_clk``  16.0 of 40
=================== ======================================== ============ ==============

In mode ``shift`` every port is budgeted at 16.0 ns, 40% of the 40 ns test
period, against the clock of the logic behind it, and ``scan_en`` against
both clocks (section 7). The resets carry no budget (section 6).

The register that each input reaches first, or that each output leaves from,
is listed below. The figures come from a timing query on the database, SPEF
and ``func`` constraints of run 013 at ss_100C_1v60 with the slow grade. For
each port the worst path was taken, so an input that reaches many registers
is given by the one at the end of its worst path. For a bus the table gives
the register array, the range of its cell centres and the worst slack of all
its bits.

======================= === ============================= ============ =================== ==========
Ports                   Dir Register                      Unit         Location (um)       Slack (ns)
======================= === ============================= ============ =================== ==========
``fill_valid``          in  ``slot_state[4]``             ``u_tiles``  (808.9, 1744.9)     1.018
``fill_data[63:0]``     in  ``u_fill.queue_data[*]``      ``u_tiles``  x 495.6 to 1023.7,  1.003
                                                                       y 1377.7 to 1627.9
``fill_ready``          out ``u_fill.fill_ready``         ``u_tiles``  (843.0, 1929.8)     3.797
``treq_ready``          in  ``u_fill.order_parity_q[3]``  ``u_tiles``  (772.1, 1875.4)     2.261
``treq_valid``          out ``u_request.treq_valid``      ``u_tiles``  (1039.4, 1981.5)    4.352
``treq_data[31:0]``     out ``u_request.treq_data[*]``    ``u_tiles``  x 856.5 to 1301.6,  3.953
                                                                       y 1913.5 to 2604.4
``pix_ready``           in  ``beat_row[9]``               ``u_walker`` (896.8, 1954.3)     0.704
``pix_valid``           out ``beats_held[1]``             ``u_out``    (1103.8, 172.7)     5.039
``pix_data[31:0]``      out ``read_index[*]``             ``u_out``    x 1103.3 to 1107.9, 3.083
                                                                       y 112.9 to 129.2
``trk_in_valid``        in  ``stage1_valid``              ``u_pass``   (160.8, 1064.9)     1.920
``trk_in_data[127:0]``  in  ``stage1_data[*]``            ``u_pass``   x 121.2 to 205.4,   1.186
                                                                       y 1007.8 to 1122.0
``trk_out_valid``       out ``stage2_valid``              ``u_pass``   (2040.3, 1064.9)    3.535
``trk_out_data[127:0]`` out ``stage2_data[*]``            ``u_pass``   x 1918.4 to 2104.7, 3.199
                                                                       y 1010.5 to 1119.3
``reg_req``             in  ``rdata_q[12]``               ``u_regs``   (1133.7, 2182.8)    14.840
``reg_write``           in  ``rdata_q[12]``               ``u_regs``   (1133.7, 2182.8)    15.606
``reg_addr[7:0]``       in  ``rdata_q[12]``               ``u_regs``   (1133.7, 2182.8)    13.344
``reg_wdata[31:0]``     in  ``current[*]`` (30 bits),     ``u_regs``   x 953.4 to 1211.6,  18.045
                            ``refused_q``, the clock gate              y 1995.1 to 2443.9
                            ``u_holding_gate``
``reg_ack``             out ``ack_q``                     ``u_regs``   (1112.0, 2558.2)    22.127
``reg_rdata[31:0]``     out ``rdata_q[*]``                ``u_regs``   x 1002.1 to 1162.7, 20.929
                                                                       y 2063.1 to 2558.2
======================= === ============================= ============ =================== ==========

``pix_ready`` to ``u_walker.beat_row[9]`` is also the worst setup path of
the block at sign-off. ``pix_data`` leaves ``u_out`` through the read
multiplexer of the output buffer, selected by ``read_index``, and
``pix_valid`` is decoded from the count of held beats (``beats_held``).
Every other output comes straight from its register through buffers.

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

Each reset input is bounded to one period of its own clock (12.5 ns and 40
ns in mode ``func``) from the port to its synchronizer, with no hold check.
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
``core_clk``               12.5 ns                           40 ns
``reg_clk``                40 ns                             40 ns
Clock gates                Follow their enables              Open through their test enable
Reset synchronizers        In use                            Bypassed
SRAM chip selects          In use                            Held inactive
========================== ================================= ==========================================

The chains are listed below. Chains 0 to 6 run on ``core_clk`` and chain 7
on ``reg_clk``, and no chain crosses clocks. The lengths were counted on the
netlist of run 013 by following each ``scan_in`` through the flops' scan
inputs and outputs, and they agree with the stitch log. Together the chains
hold all 5,720 registers of the block. The 24 spare flops belong to no
chain.

===== ============ ====== ============== =============== ===================================== ====================================
Chain Clock        Flops  ``scan_in``    ``scan_out``    First flop                            Last flop
                          x (um)         x (um)
===== ============ ====== ============== =============== ===================================== ====================================
0     ``core_clk`` 664    1023.73        1019.13         ``u_height.captured_posts[3]``        ``u_height.captured_posts[0]``
1     ``core_clk`` 664    1023.27        1019.59         ``u_height.h3_top[0]``                ``u_height.h_height[11]``
2     ``core_clk`` 664    1022.81        1020.05         ``u_regs.shadow_q[231]``              ``u_walker.e_row[70]``
3     ``core_clk`` 664    1013.61        1020.51         ``u_regs.shadow_q[222]``              ``u_proj.u_fold.operand_pose[20]``
4     ``core_clk`` 664    1013.15        1020.97         ``u_regs.shadow_q[219]``              ``u_tiles.u_request.treq_data[12]``
5     ``core_clk`` 664    1012.69        1021.43         ``u_tiles.u_request.treq_data[25]``   ``u_walker.e_row[90]``
6     ``core_clk`` 665    1012.23        1021.89         ``u_proj.p1_term_z[21]``              ``u_proj.p1_term_x[12]``
7     ``reg_clk``  1,071  1011.77        1022.35         ``u_regs.rdata_q[3]``                 ``u_regs.rdata_q[0]``
===== ============ ====== ============== =============== ===================================== ====================================

Both clocks shift at 40 ns (25 MHz), with the port budgets of section 5.
Chain 7 sets the length of a load, 1,071 shift cycles or 42.84 us.

``scan_en`` is timed in mode ``shift`` to all 5,720 flops through a tree of
474 nets. The figures of run 013 (``build/cons/scan_enable``) are listed
below, for the input budget of section 5. The data transition limit is 1.0
ns. The setup figures are the worst of any launch, and the worst is a launch
from the other clock, which the crossing bound of 40 ns times with no clock
latency (specification, section 9.3). Against its own clock every pin has
at least +18.356 ns of setup and +0.488 ns of hold at ss_100C_1v60, in a
timer session on the layout of run 014.

============== ============ ========== ============ =====================================================
Corner         Setup (ns)   Hold (ns)  Slew (ns)    Worst pins
============== ============ ========== ============ =====================================================
ss_100C_1v60   +16.579      +0.488     0.514        Setup ``u_tiles.slot_row_before[20]``, hold
                                                    ``u_regs.holding_q[463]``, slew
                                                    ``rebuffer5543/A`` in the tree
tt_025C_1v80   +20.042      +0.384     0.308        As at ss
ff_n40C_1v95   +21.390      +0.254     0.230        Hold ``u_regs.holding_q[453]``, slew
                                                    ``u_proj.r3_x[30]``
============== ============ ========== ============ =====================================================

8 Power
=======

Power was computed by the sign-off of run 013 at one corner only,
tt_025C_1v80 in mode ``func``, on the routed netlist with its parasitics. The
activity came from a zero-delay simulation of the netlist running the
descent sequence of ``doc/interface.rst`` section 6.3 (90,389 ``core_clk``
cycles, 1.130 ms), so glitch power is left out. The results are listed
below.

================================== ============ ====================================
Part                               Power (mW)   Note
================================== ============ ====================================
Clock trees                        11.6
Registers                          15.7
Combinational logic                24.7
SRAMs                              83.2         Estimate, 33.2 mW from their
                                                Liberty views and 5 mW each from
                                                the sign-off limits
Total                              135.2        Estimate, 152.7 uJ over the run
================================== ============ ====================================

Of the 85.2 mW that the Liberty views give, 57.4 mW is internal, 27.6 mW
switching and 0.11 mW leakage. At 1.80 V the total is about 75 mA. Power at
ss_100C_1v60 and ff_n40C_1v95 was not computed, and no figure is given for
them.

9 Long-life results
===================

The long-life grade is applied in the constraints as the derates listed
below. The late cell derate at the slow corner is 5% OCV plus 8% aging.

============== ============ ============ ===========================
Corner         Cells        Nets         SRAMs (typical view only)
============== ============ ============ ===========================
ss_100C_1v60   1.13 / 0.95  1.05 / 0.95  1.18 / 0.90
tt_025C_1v80   1.05 / 0.95  1.05 / 0.95  1.10 / 0.90
ff_n40C_1v95   1.05 / 0.95  1.05 / 0.95  1.10 / 0.90
============== ============ ============ ===========================

Setup and hold close under these derates in both modes and at every corner.
The worst slacks of run 013 are listed below, in ns. The worst setup path,
at ss in mode ``func``, runs from ``pix_ready`` to
``u_walker.beat_row[9]``.

====== ============== ========== ==========
Mode   Corner         Setup      Hold
====== ============== ========== ==========
func   ss_100C_1v60   +0.704     +0.430
func   tt_025C_1v80   +3.574     +0.252
func   ff_n40C_1v95   +4.192     +0.126
shift  ss_100C_1v60   +13.344    +0.430
shift  tt_025C_1v80   +17.359    +0.252
shift  ff_n40C_1v95   +18.129    +0.126
====== ============== ========== ==========

The grade also asks for every clock trunk net, from each root up to the
inputs of the last buffer level, to be routed on met3 and met4 at double
the default width and spacing (0.6 um and 0.6 um). In run 013 every trunk
net carries this rule (``clock_trunk``), and the project's clock trunk check
on the routed DEF passes (``build/cons/check_clock_trunk.log``). Its result
is listed below.

============================== ==============================================
Item                           Run 013
============================== ==============================================
Trunk nets checked             302 (650 leaf nets aside)
On the full rule               302
Segments checked               5,909, over 81.9 mm of wire
Pin-access stubs left out      2,736
Items off the rule             0
Unrouted                       0
Check                          PASS
============================== ==============================================

A stub is a wire that lies wholly within 3 um of one of the net's own pins.
Each trunk net leaves the pins of its buffers on met1 and met2 at the default
width before it reaches met3 and met4, so the stubs are not held to the
rule. No trunk net carries the ECO stage's fallback rule with the default
spacing (``clock_trunk_tight``). The sign-off's own routing check holds nets
with a non-default rule to the LEF's spacing, not to the rule's, so the
double spacing is verified by the trunk check alone.

10 Spare cells
==============

A field of 384 spare cells in 24 groups of 16, with 72 tie cells, serves a
metal-only change after tape-out. The contents of each group are listed
below, with the index N that each cell carries in its name.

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
``sdfxtp_1``    1       18       Scan flop on ``core_clk``
=============== ======= ======== =============================================

Each instance is named ``spare_GG_CELL_N``, with ``GG`` the group (00 to
23, row by row from the south-west), for example ``spare_05_sdfxtp_1_18``. An
ECO script finds a cell by that name. Every spare input is tied low through
the group's tie cells (nets ``spare_GG_conb_1_N_low``) and every output is
left open. The flops' clock pins sit on leaf nets of the ``core_clk`` tree,
so a change can use them without touching the tree, and their scan inputs
are tied, so they belong to no chain. The gates and flops are fixed in
place, and the tie cells are legalized beside them.

The groups stand on a grid of four columns by six rows over the centre
column. Their extents in the DEF of run 013 are listed below, in um.

======= ====================== ======================
Group   x                      y
======= ====================== ======================
00      830.30 to 884.58       261.12 to 266.56
01      983.94 to 1039.14      261.12 to 266.56
02      1139.42 to 1191.40     258.40 to 266.56
03      1292.60 to 1351.02     261.12 to 266.56
04      829.84 to 887.34       682.72 to 688.16
05      984.86 to 1039.60      680.00 to 688.16
06      1138.50 to 1195.54     682.72 to 688.16
07      1292.60 to 1345.04     682.72 to 688.16
08      830.30 to 885.04       1101.60 to 1107.04
09      983.94 to 1042.36      1101.60 to 1107.04
10      1137.58 to 1194.62     1101.60 to 1107.04
11      1291.68 to 1345.96     1101.60 to 1107.04
12      829.84 to 887.34       1520.48 to 1525.92
13      984.86 to 1039.60      1517.76 to 1525.92
14      1137.12 to 1195.54     1517.76 to 1525.92
15      1292.60 to 1345.04     1520.48 to 1525.92
16      830.76 to 887.34       1939.36 to 1947.52
17      981.18 to 1039.60      1933.92 to 1944.80
18      1136.66 to 1195.54     1936.64 to 1944.80
19      1292.60 to 1345.04     1939.36 to 1944.80
20      829.84 to 885.04       2360.96 to 2366.40
21      982.56 to 1038.68      2360.96 to 2366.40
22      1138.96 to 1192.32     2360.96 to 2366.40
23      1292.60 to 1349.64     2360.96 to 2366.40
======= ====================== ======================

10.1 Spares in use
------------------

Release 1.1 uses the 14 spare cells listed below, nine of group 09 and five
of group 21 (specification, section 8.6). The other 370 spare cells, and
every group's tie cells, stay as 1.0 has them. The flop of group 09 now holds
the validity of the pixel in ``f_pixel`` and stays off the scan chains, so
it is the one functional register that scan does not reach.

======= ============================================================== ==============================
Group   Cells                                                          Function
======= ============================================================== ==============================
09      ``sdfxtp_1_18``, ``nand2_2_3``, ``nand2_2_4``, ``nand2_2_5``,    Pixel floor of a valid cell
        ``nor2_2_7``, ``nor2_2_8``, ``inv_2_9``, ``or2_2_12``,
        ``o21ai_2_16``
21      ``nand2_2_3``, ``nand2_2_4``, ``inv_2_9``, ``and2_2_11``,        ID value 0x4F525702
        ``mux2_2_14``
======= ============================================================== ==============================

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
ECO stage (release 1.0) and by ``make eco1-views`` from the database of the
1.1 change, before the sign-off runs. The figures below are those of the 1.0
views of run 014. Layout, abstract and netlists carry no parasitics. The SPEF
is the router's own extraction of that database with the kit's rules of each
corner
(``rules.openrcx.sky130A.max``, ``nom`` and ``min.calibre``), and the
Liberty models and the reference pins of the SDC are built on it, so that the
models reproduce the timing of the SPEF that comes with them. The source of
each view is listed below.

=============================== ======================================= ==========================================
View                            Source                                  Reason
=============================== ======================================= ==========================================
``orw_engine.gds``              GDS of the ECO stage                    The layout that sign-off checked for DRC
                                                                        and LVS
``orw_engine.lef``              Abstract of the ECO database            Outline, pins and obstructions only
``orw_engine.v``,               Netlist of the ECO database             Connectivity only, matched to the
``orw_engine_power.v``                                                  sign-off's LVS netlist
``orw_engine.CORNER.spef``      Router's extraction, kit rules of the   Written before sign-off extracts
                                corner
``orw_engine.CORNER.lib``       Timing model on the router's SPEF of    Model and SPEF must agree
                                the same corner, ``func`` constraints
``orw_engine_func.sdc``,        Committed constraints written on the    The register nearest the mean clock
``orw_engine_shift.sdc``        router's ss_100C_1v60 SPEF              arrival, which each budget counts from,
                                                                        depends on the wires
=============================== ======================================= ==========================================

The sign-off extracts the same layout again with the same rules files and
its own via resistances. Both SPEF sets hold the same 43,910 nets by the same
names. The total capacitance of each is listed below.

============== ================= ================= =========
Corner         Hand-off (pF)     Sign-off (pF)     Ratio
============== ================= ================= =========
ss_100C_1v60   521.63            493.98            1.056
tt_025C_1v80   465.68            453.17            1.028
ff_n40C_1v95   416.31            408.41            1.019
============== ================= ================= =========

The router's extraction gives small nets about 20% more capacitance and long
nets nearly the same. Because of it the reference pins of the hand-off SDC
differ from those that the sign-off picks (``u_height.h2_post11[4]`` and
``u_regs.rdata_q[0]`` against ``u_height.captured_posts[60]`` and
``u_regs.holding_q[95]``). The timing of the views against the sign-off, as
``make check-views`` gave it for run 014 with each corner's own derates, is
listed below.

=========================================== =========== =========== ==========
Figure (mode ``func``)                      Views (ns)  Sign-off    Difference
=========================================== =========== =========== ==========
Worst setup slack, ss_100C_1v60             +0.578      +0.704      -0.127
Worst hold slack, ss_100C_1v60              +0.458      +0.430      +0.028
Worst setup slack, ff_n40C_1v95             +4.178      +4.192      -0.014
Worst hold slack, ff_n40C_1v95              +0.135      +0.126      +0.008
=========================================== =========== =========== ==========

The views are pessimistic for setup at the slow corner and 8 ps optimistic
for hold at the fast corner. Each Liberty model reproduces the flat timing of
its own SPEF within 11 ps at every port. A chip team that times the block
flat should read the hand-off SPEF with the hand-off SDC, so that its figures
agree with the models. The sign-off's own SPEF of
run 014 is written with the sign-off output (``parasitics/CORNER.spef``).
