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
R11  Cold strip starts and terrain reloads pull     medium   Terrain loaded only on request, budget counts  workload: workload_descent
     the sustained rate under 0.8                            strip turns and frame starts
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
     kept off paths near the worst setup slack               the scan order by leaf takes most shift-mode   report-hold-cells`` (run 038)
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

