.. ==========================================================================
.. design_review.rst : design review findings and their coverage
.. ==========================================================================

=========================================
orw_engine design review
=========================================

1 Findings
==========

The plan was reviewed before design work by reading it against the
requirements, in passes on normal operation, on limits, errors and mode
changes, and on the budgets. A second set of cases (S1 to S5) was raised
later by reading the plan. Each row gives the failing case, its severity,
the fix, and the test or run that covers it, as the testbench run
(``+test=NAME``) and the case that it prints. Every case listed passes on
the RTL of the commit that carries this table.

==== ============================================== ======== ============================================== ==================================================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==================================================================
R1   Core reset in mid-tile leaves DMA beats owed,  high     DMA channel reset with ``core_rst_n``          resets_core: r1_core_reset_mid_tile
     which land in the terrain memories later                (integration 6)      
R2   Equation (6) taken as the grant starves a      high     Grant is request AND NOT A, lone requester     review: r2_lone_requester; arbiter assertions
     lone fill request and grants with no request            always granted (spec 6.6)
R3   A core reset clears the pass-through stages    high     Pass-through has no reset, exactly 2 cycles    passthrough: all five cases
     and drops tracker beats
R4   Live registers sampled by a core leaving       high     Holding set with no reset, one pending start,  resets_reg: r4_reg_reset_start_sweep; registers: r4_*
     reset give a mix of two poses                           further starts refused (interface 4.1)
R5   Tile column -1 wraps to the largest index,     high     Edge clamping, invalid cells outside the       borders: r5_* and depth_range
     depth 0 gives arbitrary tiles                           margin or below ZMIN, no request outside
R6   A grid width that is not a multiple of 4       medium   GRID_WIDTH stored in units of 4                registers: r6_width_rule, r6_minimum_grid
     leaves a beat that never completes
R7   Each fill beat costs the warp one cycle        high     Resident rate defined with no fill pending,    resident: r7_resident_rate; workload
                                                             sustained budget counts fill beats
R8   A 99-pixel window span needs five tile         high     Strip width rule (interface 6.2), slots freed  workload: r8_no_refetch_in_strip
     columns and evicts tiles still in use                   only when unused for a grid row
R9   A held stage H takes the next cell's posts     high     Terrain read only when W advances, captured    review: r9_terrain_under_stalls
     after a stall                                           by a register that no stall holds
R10  Nearly equal poses of a new image hit old      high     Frame parity in the tags                       review: r10_new_image_same_pose
     tags
R11  Cold strip starts and terrain reloads pull     medium   Terrain loaded only on request, budget counts  workload: workload_descent; review: descent_tile_boundaries;
     the sustained rate under 0.8                            strip turns and frame starts                   placement sweep of run 051 (worst 0.8071)
R12  Large scales, 45 degrees and 180 degrees break high     Descent sequence bounded (interface 6.3),      workload start 3; review: heading_90, r12_heading_180, heading_270
     the budget and the freeing rule                         prefetch along the motion vector
R13  SRAM address and mask pins carry a 0.04 ns     high     Run-time Liberty view holds them to 0.15 ns,   sign-off electrical: 212 pins, worst 0.101 ns
     limit that no cell meets                                which the sign-off checks
S1   One parity bit lets frame 2 hit a tile left    high     At a new image every slot of the new parity    review: refetch_after_two_frames
     by frame 0                                              is emptied, owed fills dropped (spec 6.5)
S2   A pending start replaces the pose and terrain  high     A frame ends only when its last beat has left  review: pending_start_on_last_miss
     of cells still held at a miss                           and no fill is owed (interface 4.2)
S3   Grids wider than one strip reach the           high     One start covers one strip, so the output is   workload and random: every beat checked in row order
     correlator out of row order                             in row order (interface 3.3)
S4   Prefetch by tile columns misses every new      high     Prefetch point along a software-set motion     workload start 4 (90 degrees); review: heading_90, heading_270
     tile near 90 degrees                                    vector, strip rule on the dominant axis
S5   Terrain half loaded when a core reset hits a   high     A core reset marks the terrain invalid, and    resets_core: core_reset_during_terrain_load
     terrain load                                            the next start reloads it (interface 7.2)
==== ============================================== ======== ============================================== ==================================================================

2 Release 2.0
=============

The plan of release 2.0 (a 90 MHz grade on new base layers, with the
placement of the units, spare groups, hold repair and scan enable
constraints of sections 7 to 9 of the specification) was reviewed before the
floorplan changed, by reading it against the requirements and the targets of
the release. The review worked the port budgets at 11.111 ns, the
pass-through crossing, the SRAM half cycle, the one-cycle lookup, grant and
address, the new regions and spare groups, the constraints and the cycle
counts. Each row gives the failing case, its severity, the fix, and the run
or check that covers it.

==== ============================================== ======== ============================================== ==================================================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==================================================================
V1   A 16 ns ``scan_en`` budget timed against       high     The flow's bound is 40% of the core period     Runs 017 and 019: constraint checks of the flow, sign-off
     ``core_clk`` at 11.111 ns cannot be met                 (4.444 ns) against ``core_clk``, for the       ``sdc``, ``constrained`` and ``exceptions``;
                                                                                                            ``report-scan-enable`` (+18.287 ns, +0.444 ns)
     in the flow                                             layout only; sign-off holds ``scan_en`` at 0
                                                             in ``func`` and signs off the one shift
                                                             budget (spec 9.3)
V2   Synthesis at 11.111 ns sees no failing path    medium   None needed: synthesis at 11.111 ns rebuilt    Runs 017 and 019: 32,986 cells, sign-off setup +0.099 and
                                                                                                            +0.236 ns at 11.111 ns
     and returns the same multipliers                        the multipliers, and the routed design met
                                                             the period
V3   The spare flop beside the register read path   medium   That group's flop joins ``reg_clk``            Run 019: group 22's flop on ``reg_clk``; ``check-placed``
                                                                                                            (0 of 24 spare flops on a chain)
     is clocked by ``core_clk``, while the read
     registers are on ``reg_clk``
V4   A new input register in front of the fill      medium   No register is added. The fill queue's data    Run 019: equivalence and bench on the unchanged RTL; fill
     queues would lose a beat and break the unmark           registers already take the port, and are       inputs +0.471 ns at 11.111 ns
     rule                                                    placed under the fill pins (spec 8.6)
V5   At u = 63.5 the text of 4.3 reads word 0 for   medium   The RTL already reads ui1 / 2 and vi1,         Bench run ``borders``, case ``posts_clamped`` (u to 63.74 and
     post 64                                                 clamped as in 5.1; spec 4.3 is corrected       v to 31.77 posts, then clamped); extra testbench
                                                                                                            ``orw_terrain_edge_tb`` (1,408 pixels against the model, u
                                                                                                            above 63.0 in 1,104 cells); both fail with ui1 or vi1
                                                                                                            unclamped in a scratch copy of the RTL
V6   The pass-through input path of 1.1 has 3.2 ns  medium   Cause: two ``dlygate4sd3_1`` of 1.3 ns each    Run 019: ``trk_in`` +0.939 ns at 11.111 ns, and no path
                                                                                                            within 0.5 ns of the worst through a hold-repair cell
     that the plan does not name                             that 1.0's hold repair put on each
                                                             ``trk_in`` bit, and a first-stage clock 0.68
                                                             ns before the mean
V7   The SRAM read rows omit the 0.4 ns             low      Rows corrected to 5.85 and 5.156 ns            Run 019: sign-off ``slack`` at both grades, bank read
                                                                                                            +1.007 ns at 11.111 ns
     uncertainty
V8   Slacks at SRAM pins are not marked as          low      Marked (e) in spec 9.1                         Sign-off notes on typical-only views
     estimates
V9   The utilization band of 8.1 starts at 46%,     low      Band stated as 44% to 48%, from 209,000 to     Run 019: ``check-placed``, 46.2%
     not 44%                                                 427,600 um2, the placed-design check's margin
V10  A register on the ``pix_ready`` path would     low      No register is added on any path, and every    Bench: ``FIGURE latency_cycles`` 22 and the reset runs
     make the latency 23                                     cycle figure of interface 6 and 7.2 stays
==== ============================================== ======== ============================================== ==================================================================

3 Release 2.1
=============

The plan of release 2.1 (clock gates on the SRAM ports, in the power
document) was reviewed against the requirements before its RTL was
committed, by reading the plan and a draft of the change. The review worked
a gate enable on the one-cycle lookup, grant and address path at 11.111 ns,
backpressure from ``pix_ready`` in each cycle of a beat, a frame start, each
reset alone and in mid-traffic with a gate closed, scan shift and capture
with every gate open, the SRAM data that return after the falling edge, and
the pass-through bus under a gate. The draft took a repeated word from the
stopped macro, which P1 rejected, so the committed RTL keeps each word in a
register. Each row gives the failing case, its severity, the fix, and the
run or test that covers it. The ``orw_port_clock_tb`` cases and the strict
runs are described in the verification notes, section 8.

==== ============================================== ======== ============================================== ==================================================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==================================================================
P1   The macro's read data is valid for one cycle   high     No data is read from a stopped port. Terrain   ``make sim-strict``: the main bench and the four extra benches
     only, so a word taken from a stopped port is            posts come from ``captured_posts``, which      pass on strict SRAM models whose read data ends one period
     undefined on the real macro, while the bench's          loads only when a read returns, and each bank  after its edge, and all fail on a generated copy that reads
     models keep it                                          port has an 8-bit word register                stopped ports; the sign-off simulates with the same models
P2   A held word must last through long stalls and  high     The word registers hold it for any time        ``orw_port_clock_tb``: ``pix_ready`` dropped at each of the
     idles                                                   (follows from P1)                              four cycles of a beat and for 10,500 cycles, idles between
                                                                                                            starts with and without a terrain load, a kept-tile start
                                                                                                            whose first window is the last of the frame before
P3   A gate enable on the lookup, grant and         medium   Enables come from registers, the row and       ``report-clock-tree`` GATE lines: every enable timed at the
     address path misses setup at the gate at                column sums and a 14-bit tile compare, never   gate at every corner; sign-off ``slack`` at 11.111 ns
     11.111 ns                                               from the lookup or the grant
P4   The gates delay the macro clocks, and hold or  medium   The macro clock pins stay sinks of the         Sign-off ``slack`` at ss, tt and ff in both grades;
     the read-data half cycle suffer                         register tree behind their gates               ``report-clock-tree`` SRAM offsets
P5   A gate placed far from its macro breaks the    medium   None needed where the placer keeps the gate    ``check-clock-slew`` at every corner and mode, sign-off
     0.5 ns clock-pin slew                                   beside its macro pin                           ``clocks`` and ``electrical``
P6   In capture the flags clear, so the enables     medium   Flags still clear in test mode. A core reset   ``orw_port_clock_tb``: test mode with ``scan_en`` toggling,
     are not testable, and after scan the flags              must follow scan test (spec 7.3). The enables  then a core reset and a full frame checked pixel by pixel;
     and word registers hold scan data                       of the 20 gates stay untestable in capture,    scan-shift run of the netlist
                                                             as are those of the 15 gates of 2.0
P7   Flag updates load ``read`` and thus            low      The terrain flag is set from ``returned`` and  Sign-off ``slack`` on the H0 and H1 chip selects
     ``advance``                                             a registered copy of the enable, with no new
                                                             load on ``read``
P8   Power figures rest on typical-only SRAM views  low      Figures marked as estimates; the table now     Power document, section 2; the workload at other scales was not
     and one workload; the activity table mixed              gives shares of reads and both cycle counts    run
     shares
P9   Mutants that force an enable on or take a      low      The strict models catch a word taken from a    Sign-off ``mutants`` on the strict models (verification notes,
     word from the macro are equivalent on the               stopped port; an enable forced on only costs   section 6)
     bench's models                                          power and stays a survivor
P10  Each reset alone and in mid-traffic with a     low      Holds: ``word_held`` and ``posts_held`` clear  ``orw_port_clock_tb``: ``core_rst_n`` in a long stall, then a
     gate closed, and the first cycle after it               on ``core_rst_n``, all enables are 0 in        new start with its terrain load; ``reg_rst_n`` alone; both
                                                             reset, and the first read runs its clock
P11  A frame start with the same tiles as the       low      Holds: a frame start, an issue, a first beat   ``orw_port_clock_tb`` chained frames; a copy that keeps a bank
     frame before                                            and a finished fill clear the bank flags, and  word past a frame start or a bank write passes every bench, so
                                                             a terrain write clears the terrain flag        those two clears are not shown necessary (listed open)
P12  Fill writes racing warp reads in one bank      low      Holds: a write to a bank clears both flags of  Workload and ``orw_port_clock_tb``, whose DMA holds back one
                                                             that bank, and no port reads a word that the   beat in eight
                                                             other writes in that cycle
P13  The pass-through bus, latency and throughput   low      Holds: ``orw_passthrough`` is untouched, and   Bench runs ``passthrough`` (2 cycles), ``resident`` (1.0000,
     under a gate                                            no enable feeds a valid bit, a grant or        latency 22) and ``workload`` (0.8183)
                                                             ``advance``
==== ============================================== ======== ============================================== ==================================================================

4 Release 3.0, compact outline
==============================

The floorplan plan of the compact outline (specification 8.7 as first
written, a column of H0 over four banks at 1850.1 x 2401.8 um) was reviewed
against the requirements before the first compact layout, by reading the
plan, the SRAM LEFs and the routed layout, reports and sign-off timing of
release 2.1. No compact layout existed then. The review worked the channel
track counts, the lookup, grant and address path at 11.111 ns, the
pass-through budget, the transition limit at the SRAM inputs, the clock-pin
slew and the trunk rule, hold at the fast corner, the static drop, and the
scan chains and scan enable. Findings C1, C2 and C12 led to the second and
third floorplans, and the specification now gives the third. Each row gives
the case, its severity, the fix, and the run or check that covers it.

==== ============================================== ======== ============================================== ==================================================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==================================================================
C1   Strap vias on every rail block about half the  high     A first layout took the rows out of the        Run 029: global route stopped with 45 gcell edges short of tracks
     met3 tracks in a channel, so the 15.8 um bank           channels (no rails, no vias) and still failed; and 624 tracks over in the 15.8 um channel. Run 031: the
     channels of the plan give 41 tracks for 40              the terrain SRAMs left the columns, whose      third floorplan, with bank channels of 64.1 and 126.2 um
     wires, not 51                                           bank channels are now those of the 46% outline
C2   The channels are not free of cells: every      high     Channels keep their rows and the counts of     Run 029 (30 nets of edge-channel cells crossing one bank channel);
     SRAM input has a driver within 16 um, and the           8.7.1 take the 46% outline's channels, which   sign-off ``electrical`` of both compact configurations (run 033)
     port-1 clock gates and pass-through stages sit          route clean with cells in them
     there
C3   H0's port-1 address is split over three        medium   Pin counts of 8.7.1 taken from the LEFs, pin   Specification 8.7.1
     edges, so the counts were 5 wires short in one          by pin
     channel and overstated in another
C4   Die area and aspect within 0.2% and 0.002 of   medium   The third floorplan is 1993.2 x 2230.4 um,     Placed-design check items ``aspect`` and ``settings/aspect`` on
     their limits, no room to widen a channel, and           aspect 1.119, and every channel is at least    the compact outline (CI and run 033); sign-off goal on the die
     a core ratio of 1.3006                                  as wide as in the 46% outline                  area
C5   Tile lookup, grant and SRAM address in one     low      Holds (+1.08 ns in release 2.1 at the          Sign-off ``slack`` of ``orw_engine_compact_90`` (run 033)
     cycle at 11.111 ns with the new distances               farthest bank)
C6   Pass-through budget, and 12 pins at each end   medium   The third floorplan's pass-through channel is  Sign-off ``slack`` at 90 MHz; placed-design check ``pins/sides``
     beside the banks in a 71 um channel                     126.2 um, and every pin lies within it         and ``pins/plan`` (run 033)
C7   0.15 ns transition at the SRAM address and     medium   Drivers may sit in the channels, as C2         Sign-off ``electrical`` (212 pins) of both compact configurations
     mask pins, which holds in 2.1 only through                                                             (run 033)
     drivers within 16 um
C8   Trunks leave the centre column (8.75 mm of     medium   Specification 8.7.4 says where trunks run;     ``check-clock-trunk`` and ``check-clock-slew`` on the compact
     trunk outside it in 2.1); a 0.6/0.6 um trunk            the trunk rule and repair are unchanged        layout (run 033)
     takes a row's usable met3
C9   Hold at ff_n40C_1v95 with shorter wires and    medium   Hold repair at both corners as before, and     Sign-off ``slack`` (hold at every corner) and ``report-hold-cells``
     stages packed in a narrower channel                     hold cells kept off paths near the worst setup on the compact layout (run 033)
C10  Static IR drop over a denser core              low      Holds; the specification's figure of the 46%   Sign-off ``ir`` of both compact configurations (run 033)
                                                             outline now names run 026
C11  The scan order by clock-tree leaf is untried   medium   The order is checked in the tree stage, which  Run 032 (hop and hold-cell counts before and after the order);
                                                             stops on a chain that lost or gained a flop,   ``scan-shift`` on the routed compact netlist; the equivalence run
                                                             changed clock or ends on a synchronizer        of CI on the placed compact netlist
C12  Congestion between H0 and H1 in a 424 um       high     The terrain SRAMs stand in the centre column   Runs 030 (terrain at the north: 1,757 gcells over) and 031
     north band, where 2.1 already leaves its                on the south edge, so the whole 1,022 um       (terrain at the south: 83 gcells over)
     overflow                                                between the banks is open to the north
C13  Short rows beside the macros, and the          low      The specification says 20 um inside the core   Sign-off ``drc`` of the compact layout (run 033)
     specification's "flush with the core edge"              edge; the edge channel is 20 um, as in 2.1
C14  The spare grid meets H0 and H1 in the plan's   medium   A macro over the centre column bounds the      Place stage log (24 groups placed) and ``check-placed`` item
     narrow north band                                       spare field on its side                        ``scan/spares`` (run 033)
C15  The centre column is 1.5 times as dense        medium   Routability-driven placement as before; the    Runs 031 and 032 (global route over the adjusted capacity)
                                                             third floorplan gives the logic 1.49 mm2
==== ============================================== ======== ============================================== ==================================================================

5 Release 3.1, 46% outline
==========================

The plan of release 3.1 for the 46% outline (specification 8.2, 8.3 and
8.6 as first written at commit ``a77816c``: the macro places kept, the
packer held to a 150 um band, the generated pin plan and the scan order by
clock-tree leaf) was reviewed against the requirements by reading the plan,
the pin plan's generator, the SRAM LEFs and the layouts, reports and
sign-off timing of release 3.0. No layout of the plan had been signed off
then. The first layout of the plan (run 037, variant A) had already been
routed globally into the build folder that the review read, so the review's
global-route figures (7 gcell edges over) are that layout's and not release
3.0's (19). The review worked track use at the worst gcell, the lookup,
grant and address path at 11.111 ns, the pass-through and output budgets,
the transition limit at the SRAM inputs, the clock-pin slew and the trunk
rule, hold at the fast corner, and the scan chains and scan enable.
Findings L4 and L11 corrected the specification, and L1 and L2 led to
variants D and E of run 037. L8 was met in run 037 by a further change. Each
row gives the case, its severity, the fix, and the run or check that covers
it.

==== ============================================== ======== ============================================== ==================================================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==================================================================
L1   Overflow where pin rows meet fixed endpoints:  high     The soft blockage between a terrain SRAM and   Run 037 (from variant D on, no gcell over at either corner at any
     under the south-east corner of H0 and the               the bank below it spans the wider macro, so    seed tried)
     south-west corner of H1 (terrain fill data,             the strip under the SRAM beside the bank
     holding registers), which spreading the logic           carries only its pin wires
     does not relieve
L2   With the packer region gone, logic fills the   high     An 88 um lane across the centre column at the  Run 037 (variants E and H). The overflow that stays lies at the
     pass-through crossing of the centre column,             height of the pass-through pins is kept free   east mouth of the pass-through channel and is listed as open
     where the bus already takes 38 to 45% of the            of logic (specification 8.6)
     tracks
L3   Tile lookup, grant and SRAM address in one     medium   None in the plan; the lookup logic is left to  Sign-off ``slack`` of ``orw_engine_90`` (run 038)
     cycle at 11.111 ns (+1.080 ns (e) in release            timing-driven placement
     3.0, about 2.3 mm of wire to B7) if the tile
     manager spreads
L4   The plan put the resampler within 600 um of    medium   Specification 8.6 corrected: the resampler     Specification 8.6; sign-off ``slack`` of ``orw_engine_90`` (run
     every bank port; no point of the column is              stands in the middle of the column, about      038)
     within 1,899 um of the farthest bank data pin,          1,900 um along the routes from the farthest
     and the bank read half cycle had +0.712 ns (e)          bank data pins
L5   Pass-through budget of 6.8 ns outside each     low      Holds (+1.410 ns in, +2.080 ns out in the      Sign-off ``slack`` at 90 MHz; ``check-placed`` items ``pins/plan``
     side with aligned pins; the table of 9.1 said           compact layout with aligned pins); 9.1 now     and ``pins/aligned`` (run 038)
     the crossing runs on met3, where it runs                names met1 and met3
     mostly on met1
L6   Output stream from the 150 um band: the        medium   None in the plan; the packer's band keeps the  Sign-off ``slack`` of ``orw_engine_90`` (run 038)
     outputs hold, and ``pix_ready`` to the walker           output registers beside the south pins
     (+1.108 ns in 3.0) loses about 0.4 ns if the
     walker moves under the north pins
L7   0.15 ns transition at the SRAM address and     low      Holds; the terrain SRAMs, whose pins are the   Sign-off ``electrical`` of both grades (run 038)
     mask pins (worst 0.103 ns at H0 in 3.0)                 worst, do not move
L8   Clock-pin slew and the trunk rule with the     medium   Holds for slew. For the trunk rule, each clock ``check-clock-slew``, ``check-clock-trunk`` and
     tree spread south; the band covers the port-0           gate that clocks only registers is moved to    ``build/flow/reports/droute_trunks.rpt`` (run 038)
     clock gates of B3 and B7                                the centre of its registers before the tree is
                                                             built (found in run 037, variant H)
L9   Hold at ff_n40C_1v95, and hold-repair cells    medium   Holds with repair at both corners as before;   Sign-off ``slack`` (hold at every corner) and ``make
     kept off paths near the worst setup slack               the scan order by leaf takes most shift-mode   report-hold-cells`` (runs 038 and 056; the check failed in run 053 and passes with the 46% outline's guard of run 054)
                                                             repair away
L10  Scan chains and the scan-enable fanout (6,039  low      Holds                                          ``report-scan-enable``, ``scan-shift`` and the chain items of
     flops on 516 nets) over the wider spread                                                               ``check-placed`` (run 038)
L11  The plan gave 737 um between H0 and H1, where  low      Specification 8.2 and 8.3 corrected; the pin   Specification 8.2 and 8.3; ``make pin-plan`` and ``check-placed``
     it is 696.9 um, and said that the strips                plan's span of 541 um fits with 77.9 um beside item ``pins/plan`` (run 038)
     beside the north pin row carry the terrain              each SRAM
     SRAMs' side pins, where they carry their
     port-1 top-edge pins
L12  Fill pins against the fill queue's region, 22  low      Holds                                          Sign-off ``slack`` of the fill inputs at 90 MHz (run 038)
     um of which lies over H0's blocked strip
L13  Reach of the spare cell groups over a wider    low      None; the grid of 24 groups is kept            ``scripts/report_spare_reach.py`` on the routed DEFs: 99th
     spread of the logic (99th percentile 399.7                                                             percentile 467.1 um (run 038) against 399.7 um (run 033),
     um in 3.0)                                                                                             integration datasheet section 10. No check bounds it
L14  The routing margin against the placement seed, medium   The kept variants E and H were routed at three Run 037 (seeds 1 to 3 of variants D, E and H)
     judged at one thread count against a baseline           placement seeds, and the flow's reports were
     built the same way                                      seen to be equal at 4 and 8 threads
L15  Power and wire length with a wider spread      low      None in the plan                               Sign-off ``power`` of both grades and the router's wire length
                                                                                                            (run 038)
L16  The budget table of specification 9.1 quotes   low      The table keeps its two columns, and run 038   Run 038
     runs 016 and 019                                        gives the slacks of the new layout by budget
==== ============================================== ======== ============================================== ==================================================================

6 Release 4.0, wide-bank derivative
===================================

The plan of the wide-bank derivative (specification 10, interface 3.2,
5.2, 6.3 and 8, and power 7, at commit ``0e5f80e``) was read against the
requirements of the README and sections 3, 4, 6, 7, 8 and 9 of the
specification, the LEF and typical Liberty views of the 32 x 256 and
8 x 1024 macros, and the reports and workload log of the release 3.1
sign-off (run 040). No RTL, layout or sign-off of the derivative existed
then. The review worked the window at each alignment and tile crossing,
conflicts on a bank, frame starts, resets and scan, the lookup and address
path and the read-data half cycle at 11.111 ns, hold at the fast corner,
track use in the channels that the plan names, the sustained budget,
ARB_WEIGHT and the static drop. The timing figures come from a timer
session on the release's sign-off netlist and parasitics with the derived
SRAM derates of 7.4, and the slot protocol model was run with a write queue
of one entry (run 043). They are estimates, marked (e) where they start or
end at an SRAM. The lookup pipeline model was not run for the derivative.
Findings W1, W2, W4, W5, W11 and W16 hold as planned. The others ask for a
change to the plan, and W12, W13, W14 and W18 must be settled before the
floorplan and the derivative's benches are written. Each row gives the case, its severity, the fix,
and the test or run that covers it on the derivative's RTL and layout.
Run 046 is the release candidate's ``make signoff`` on all six
configurations and the figures recorded beside it. W10 stays open.

==== ============================================== ======== ============================================== ==================================================================
ID   Failing case                                   Severity Fix                                            Covered by
==== ============================================== ======== ============================================== ==================================================================
W1   A window at ox mod 4 = 0, 1, 2 and 3: each     low      Holds. Bank 2p + q reads group ox / 4 + (q XOR make unit: the derivative's unit bench reads windows at every ox
     bank must read the right group, and byte m              ox[2]), byte m comes from the odd bank when    mod 8 and oy mod 4 and checks the pixel of each tap against its
     must come from the right bank of its pair               ox[2] XOR (m < ox mod 4), and tap k reads      reference (5,886,582 checks); the locked testbench on the
                                                             register row (t_sel_y + oy) mod 4 and byte     derivative's RTL (bench of run 046)
                                                             (t_sel_x + ox) mod 4, which is the pixel of
                                                             release 3.1 at every alignment. At ox mod 4 =
                                                             0 the unread bank's byte is never selected
W2   A window across a tile edge in x (ox mod 32 =  low      Holds. The column and row sums carry into the  make unit: windows across tile edges in x, in y and in both, at ox
     29 to 31), in y (oy mod 32 = 29 to 31) and in           east and south tiles, and each bank takes one  mod 32 = 28 to 31 and oy mod 32 = 29 to 31; the locked testbench
     both (four slots), and the window at ox mod 32          of the four looked-up slots by its two         (run 046)
     = 28                                                    carries. At ox mod 32 = 28 the second group
                                                             would lie in the next tile column, which is
                                                             not looked up, but ox mod 4 = 0 there, so that
                                                             bank is not read
W3   A bank that is not read (ox mod 4 = 0) keeps a high     Specification 10.5 must require what it now    Specification 10.5 as built (the window-tile compare drops a
     held word while its compare registers move on.          only implies: a bank's flag and compare        skipped bank's flag when the tiles change). make unit checks every
     The release loads its compare registers on              registers change only when that bank is read,  port-1 clock against that rule, with ox = 5, 8, 9 as a directed
     every warp request; copied here, windows at ox          a bank that is not read keeps both, and its    sequence, and make unit-selftest fails an RTL copy that keeps a
     = 5, 8 and 9 give bank 1 the word of ox = 5 at          held word is never selected                    skipped bank's word (wide_skipped)
     ox = 9 (column sum 3 against 1), a wrong pixel
W4   A fill beat into a slot at the same word       low      Holds. The addresses differ in their slot      make unit: 141 cycles with a write to the same word offset in
     offset that the warp reads in another slot, in          bits, and the write uses port 0 and the read   another slot and 630 writes beside a port-1 read, and a check that
     the same cycle                                          port 1, which the macro allows for different   no edge reads and writes one word of a bank
                                                             words. The write clears the held words of both
                                                             banks of its pair, which costs a read and no
                                                             error
W5   A refill of a slot just evicted, with a DMA    low      Holds. The victim turns requested at the edge  make unit: refills of a slot just evicted while stage B reads its
     that answers in the cycle after the request is          after the miss, the first beat is taken two    old tile; orw_victim_tb on the derivative (extra bench of run 046)
     taken                                                   edges later and written one edge after that,
                                                             while the last read of the old tile was
                                                             registered one edge before the miss's edge and
                                                             its data captured at it, and the table change
                                                             clears every held word
W6   A frame start with a fill still owed, and a    medium   Holds. The slot protocol model with a write    make model: the wide-bank build of the slot protocol, with a write
     beat of the dropped parity in the write                 queue of one entry, the write register, found  register of one entry, no error in 106,415 states, and make model-
     register                                                no error in 106,415 states, and its copy that  selftest; make unit drops 128 beats at frame starts
                                                             keeps the last-write mark at a frame start
                                                             fails (run 043). The plan must add that
                                                             configuration to ``make model``, whose model
                                                             does not compile at one entry (the queue shift
                                                             of ``pop_queue``), and must say that the
                                                             lookup pipeline model, which arbitrates, does
                                                             not cover the derivative
W7   A core reset alone in mid-fill, and the first  medium   Holds if the write register's valid bit and    Specification 10.5. make unit: core resets with a beat in the
     access after it                                         every port flag take the core reset, as the    write register, no port clock in reset and every flag clear after
                                                             release's flags do, and the DMA channel is     it (wide_reset selftest); resets_core and resets_both of the
                                                             reset with ``core_rst_n`` (R1). Specification  locked testbench (run 046)
                                                             10.5 names neither reset: it must. The slot
                                                             then stays empty, the held words are cleared,
                                                             and the first read after the reset follows a
                                                             new fill
W8   Scan shift and capture with the chip selects   medium   Holds if ``orw_sram_256x32`` holds both chip   Specification 10.5. make unit: a test-mode phase with both chip
     held, and a beat in the write register when             selects inactive in test mode, as 4.1 requires selects inactive and every port clock running (wide_test_mode
     ``test_mode`` rises                                     of every macro; 10.5 names only the clock      selftest); scan-shift through all eight chains of the derivative's
                                                             gates and must say so. The beat in the write   netlist and orw_shift_terrain_tb (run 046)
                                                             register is then not written, and the core
                                                             reset that must follow scan test (7.3) empties
                                                             its slot
W9   Lookup and eight word addresses in one cycle   medium   Holds at about +0.5 ns (e) if the floorplan    Run 042, variant H: every bank faces its port-1 address pins to
     at 11.111 ns to the farthest bank. Release              gives: every bank turned so that its east edge the centre column. Sign-off of run 046 at 90 MHz: the worst
     3.1: +0.520 ns (e) from ``u_proj.t_oy[5]`` to           faces the centre column, the tile manager      lookup-to-bank path is +1.426 ns (u_proj.t_oy[3] to B3 addr1[6]),
     B0 ``addr0[9]``, 9.54 ns of data path over              between the north pairs as in 8.6, and no      against +0.520 ns in release 3.1
     about 2.6 mm of route (run 040 sign-off, and            port-1 address pin more than about 0.4 mm of
     run 043). The port-1 address pins of the 32 x           route farther from the lookup than B0's
     256 macro lie on three edges (4 on the south,           ``addr0`` is in release 3.1 (0.52 ns at the
     3 on the east, 1 on the north), all within 83           1.3 ns/mm of that path's last four repeaters,
     um of the east edge                                     1.61 ns over 1.24 mm). The SRAM derates do not
                                                             act on this path
W10  Byte select inside the half cycle after the    low      Holds at about +1.5 ns (e) if the window       Sign-off of run 046 at 90 MHz: the worst read path is +1.546 ns
     falling edge: 5.156 ns (5.556 less 0.4 ns               registers stand no farther from the pairs than (B1 dout1[5] to u_resampler.window[0][5]) (e). Open: the four
     uncertainty) against a clock-to-output of               the resampler stands from the banks in release byte-select control registers are shared by the pairs and each
     0.339 to 0.484 ns in the typical view, 0.475            3.1 (about 1.9 mm of route). The release's     dout1 pin drives two cells, not one buffer (run 042)
     to 0.678 ns at ss with 1.40                             path from B5 ``dout1`` to
                                                             ``u_resampler.window[1][21]`` has +0.520 ns
                                                             (e) at the derived derates, of which the 8:1
                                                             rotation takes 1.83 ns (run 043).
                                                             Specification 10.4 must also count the
                                                             held-word select, which stays in front of the
                                                             byte select, and say that the select's control
                                                             registers stand beside each pair and that each
                                                             ``dout1`` pin, limited to 27.6 fF, drives one
                                                             buffer
W11  Hold at ff_n40C_1v95 at the SRAM outputs with  low      Holds. Data launched after the falling edge is Sign-off slack of run 046: hold at ff_n40C_1v95 +0.065 ns at worst
     0.79 early on the macro                                 checked against the rising edge half a period  (reg_req to u_regs.ack_q). No hold path from an SRAM output is
                                                             before, so release 3.1 holds by +5.966 ns from among the paths that its tables list; the window registers' worst
                                                             B6 ``dout1`` (run 043). The 32 x 256 macro is  is +0.159 ns, on a scan path
                                                             0.024 ns faster in the typical view, 0.019 ns
                                                             at 0.79. The bank inputs hold by +0.417 ns or
                                                             more, repaired at both corners as before
W12  Track use in the pass-through channel. In the  high     The plan must count every pin row that faces   Run 042: channels sized from their pin counts (section 2 of its
     plan's arrangement the port-0 rows of two               each channel and size the channels from it.    record), port-0 rows of a column facing one channel; no gcell edge
     banks of each column face the channel: each             Either the banks facing the bus are of the     over at global route at seeds 1, 2 and 3; sign-off routing and drc
     has 38 routed pins (``din0`` 32, ``addr0[0]``,          same parity, so that their ``din0`` and        of run 046
     ``addr1[7:4]``, ``clk0``; ``wmask0`` tied at            ``addr0`` nets are shared (43 wires a side),
     the pins), 76 a side against 31 in release              or the channel is widened by the added wires
     3.1. Beside the 129 bus wires the 126.2 um              at the router's 13 to 15 tracks a 6.9 um gcell
     channel has 173 met3 tracks (0.68 um) inside            (run 038): to 153.8 um for 76 wires. 10.11
     the halos, so 44 remain for 76 wires, fewer             must also correct the write register's fanout
     where strap vias block the rails (C1). Release          to 64 data bits
     3.1 already leaves 4 gcell edges over by one
     track at the east mouth
W13  Track use in the south edge strip and the      high     Size both from the counts as in W12: the strip Run 042: the south strip and terrain channel sized from their pin
     terrain channel. The lowest bank's port-0 row           at least 47.3 um and the terrain channel at    counts; no gcell edge over at three seeds; sign-off routing and
     (38 pins) faces the 33.5 um strip under the             least 80.3 um (two more gcells), or turn the   drc of run 046
     column, where release 3.1 had 20 pins and               column so that those rows face channels of
     about 43 met3 tracks inside the halo. The               their own. The outline then grows in height at
     highest bank's row (38) meets H0's port-0 row           the same area
     (72 pins) in the 66.5 um terrain channel, 110
     wires against 86 met3 tracks inside the halos,
     where release 3.1 had 83 and needed the soft
     blockage of L1
W14  The outline, the pair channel and every        medium   Derive the outline in the specification before Run 042: outline from the derivative's own synthesis, die 5.380
     channel width are left to the layout (10.11),           the layout, from the derivative's own          mm2 at 46.0% and 1.20:1, with its channel table in specification
     although the timing of W9 and W10 and the               synthesis, with a channel table as in 8.2. The 10.11
     counts of W12 and W13 rest on them. With                pair channel needs at least the 64.1 um of
     release 3.1's 340,040 um2 of synthesized                8.2: 68 pins land in it, about 40 wires leave
     cells, the eight 32 x 256 banks and the                 it, and it holds 64 word registers and the
     terrain SRAMs, the core at 46% is 5.293 mm2,            byte select beside the pins
     and the release's channels give a column of
     2,401.6 um, a core of about 2,204 um wide and
     a die of about 5.39 mm2, below the limit of
     5.5 mm2
W15  The sustained budget on the four starts of     low      Holds against 0.8, and the arithmetic is       Locked testbench on the derivative: workload 0.9415, across tile
     interface 6.3 (0.946 to 0.975, 75,606 to                right. The best case is too high, however: in  edges 0.9302; worst placement found 0.9203 (run 051), below the
     77,910 cycles)                                          run 040 the frames take 14,530 cycles more     plan's budget; specification 10.8 gives the cycles by cause
                                                             than their cells, of which their 13,824 image
                                                             beats can account for at most 13,824, so at
                                                             least 706 cycles stay, and the best case is
                                                             76,312 cycles (0.966). Start 3, whose rows
                                                             span 28 pixel rows, can also wait for more
                                                             than three tiles in its first row. 10.8 must
                                                             give 0.946 to 0.966 and say which waits it
                                                             counts
W16  ARB_WEIGHT written as 0, 16 and above 16       low      Holds. The register file is unchanged, so a    registers test of the locked testbench on the derivative (run
                                                             write above 16 stores 16 and reads back so,    046); make unit runs ARB_WEIGHT at 0, 16 and 31 with no change at
                                                             and the derivative has no arbiter for the      any output
                                                             weight to reach. With no arbiter, a weight of
                                                             0 cannot stop the fill
W17  Static IR drop over the new banks              low      Holds. The sign-off charges 5 mW a macro       Sign-off ir of run 046: 0.14% static drop at the workload's power
                                                             against the plan's 3.46 mW with both ports     with 5 mW for each macro; the banks keep their orientation (run
                                                             clocked at 90 MHz. The bank's supply rings     042)
                                                             have met4 sides at both ends, which the met5
                                                             straps of 8.4 cross about 14 times a net,
                                                             against 16 on the 8 x 1024 bank, and release
                                                             3.1 drops 0.14% to 0.19% against 3%. The banks
                                                             must not be turned by 90 degrees, which would
                                                             lay those sides along the straps
W18  The locked testbench cannot run on the         high     The plan must name a strict model of the 32 x  tests/strict holds the strict model of the 32 x 256 bank,
     derivative: ``tb/models`` holds no model of             256 macro in ``tests/strict`` (read data for   design_wide.json sets the define,
     the 32 x 256 macro, ``make sim`` takes every            one period, four write lanes, unknown data on  signoff/orw_engine_wide_banks.toml names the bank and its model;
     file there, and no design description carries           a read of the word written in the same cycle), make sim-wide, make sim-strict-wide and the sign-off bench of run
     ``ORW_WIDE_BANKS``                                      the simulation rules that pass it and the      046
                                                             define, a design description with the define
                                                             for the bench and synthesis, and the macro
                                                             entries and run-time views of the derivative's
                                                             sign-off configurations
W19  The released build must elaborate and          medium   Add a check that synthesizes without the       make check-released-netlist, a step of make ci, with its selftest;
     synthesize exactly as release 3.1, but no               define and compares the netlist, instance and  it pins the released netlist of run 051, whose prefetch mend
     check is planned                                        net names included, with that of release 3.1,  changed the released build as it did the derivative
                                                             and an equivalence run, both in CI
==== ============================================== ======== ============================================== ==================================================================
