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
