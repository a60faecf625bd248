.. ==========================================================================
.. README.rst : table of the layout runs of orw_engine
.. ==========================================================================

=======================================
Layout runs of orw_engine
=======================================

1 Runs
======

Each run that decided something has a record of its own in this folder.
WNS and TNS are the flow's setup figures at the slow corner and hold its
figure at the fast corner, after the last stage that the run reached, on
extracted parasitics from detailed route on. Sign-off's own slacks are in
the records. Overflow counts the gcells above the adjusted capacity, none
of them short of physical tracks, and area is the standard-cell area. DRC
is the router's count after detailed route, and the sign-off deck's count
for runs 007, 009, 011 to 016, 018 to 022, 026 and 027. Runs 015 and 016 change
the routed 1.0 database on its spare cells and route only the changed nets,
so they have no global route of their own and no overflow figure. From run 017 on,
the flow times the core clock at 11.111 ns, so its WNS is that of the 90 MHz
grade. Run 017 ran the sign-off's timing checks only. Runs 023 and 025
read the release 2.0 build (run 022) and changed no layout, so they have no
figures of their own. Runs 028, 034 and 035 prove on the RTL and have no
layout figures. Runs 029 to 032 are of the compact outline: 029 stopped at global
route with 45 gcell edges short of tracks, and 030 ran on ``b56e0e6`` with
the terrain SRAMs anchored at the north, not committed in that form. Run
033 rebuilt both layouts; its row gives the compact layout's figures, and
those of the 46% layout equal run 027's. Run 036 compares placement seeds on the
compact outline, and its row gives the compact layout at seed 1 with the
floorplan's pockets closed to placement, which was not kept. Run 037
lists the floorplans tried for the 46% outline in release 3.1, and its row
gives the kept one at seed 1. Run 038 is the 46% layout of release 3.1,
run 039 measures the sign-off runs' memory, and run 040 is the release
run of 3.1, whose row gives the 46% layout's figures; the compact layout's
equal run 032's. Run 041 closes the compact outline's pockets again and
gives its layout at seed 1, which is kept. Run 042 is the layout of the
wide-bank derivative, run 043 the review of its plan, run 044 times the
released layouts with the derived SRAM derates (its row gives the 46%
layout, unchanged), and run 045 reads the derivative's surviving mutants.
Run 046 is the release candidate's ``make signoff`` on all six
configurations, and its row gives the derivative's figures. Run 047 runs
the locked testbench with other arguments against the surviving mutants,
run 048 tries an ECO step on the compact layout's hold-repair cells, which
was not kept, and run 049 reads the derivative's trunk wire off the rule at
three seeds, on layouts equal to run 042's; these three have no figures of
their own. Run 050 is release 4.0's ``make signoff`` and ``signoff run
--release`` on all six configurations, and its row gives the derivative's
figures, equal to run 046's. Run 051 mends the tile manager's prefetch in
both builds, and its row gives the 46% layout of the new RTL, which all
three outlines were laid out again for. Run 052 is release 5.0's candidate
``make signoff`` with ``--record`` on all six configurations, and run 053
release 5.0's ``make signoff`` from a clean clone; both rows give the 46%
layout. Run 054 finds the causes of the two own checks that failed in run
053 and has no figures of its own. Run 055 builds the three layouts with
hold repair's setup guard at 1.25 ns on every outline and signs off the
46% layout, whose figures its row gives; its compact layout was not kept.
Run 056 is release 5.1's ``make signoff`` from a clean clone, and its row
gives the 46% layout, equal to run 055's. From run 024 on, the flow times its stages on the sign-off's
extraction.

The commit is that of the sources that the run read. Runs 001 to 007 ran
on the flow scripts while they were written, before their first commit
``b89a8d3``, and the RTL commit of those runs was not recorded, so the
table gives ``b89a8d3*``. Run 010 compared precisions on the RTL of
``c85760d`` before ``PHASE_BITS`` was set.

The runs are listed below in the order of their numbers.

=======================  =========  =========  ========  ========  ========  ========  =====  =========
Run                      Commit     Stage      WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2
=======================  =========  =========  ========  ========  ========  ========  =====  =========
001 clock slew           b89a8d3*   cts        0.682     0.00      0.100     \-        \-     399,090
002 congestion           b89a8d3*   groute     0.453     0.00      0.093     25        \-     423,116
003 trunk layers         b89a8d3*   droute     0.294     0.00      0.083     25        0      423,213
004 electrical           b89a8d3*   eco        0.438     0.00      0.087     18        0      417,987
005 scan chain end       b89a8d3*   eco        0.352     0.00      0.058     15        0      413,527
006 ECO round            b89a8d3*   eco        0.423     0.00      0.174     \-        0      436,444
007 DRC and LVS          b89a8d3*   gds        0.352     0.00      0.058     15        4      413,527
008 net slew 0.30        e080750    eco        -0.127    -20.75    0.095     34        0      445,939
008 skew 0.40            e080750    eco        0.153     0.00      0.097     24        0      420,406
009 full sign-off        c85760d    signoff    0.149     0.00      0.098     29        0      419,559
010 PHASE_BITS 7         c85760d    place      0.988     0.00      0.113     \-        \-     396,268
011 sign-off pass        b89a8d3    signoff    0.163     0.00      0.119     24        0      420,406
012 trunk repair         aef5cad    signoff    0.163     0.00      0.119     24        0      420,406
013 closure              cd2aaab    signoff    0.469     0.00      0.075     59        0      436,710
014 release 1.0          d859035    release    0.469     0.00      0.075     59        0      436,710
015 release 1.1 change   4ab1c46    signoff    0.468     0.00      0.075     \-        0      436,710
016 release 1.1          76abeab    release    0.468     0.00      0.075     \-        0      436,710
017 period 11.111 ns     18db883    signoff    0.161     0.00      0.094     59        \-     433,548
018 placement            c77a4bc    signoff    0.144     0.00      0.097     7         0      437,401
019 fill queue           1bdf340    signoff    0.085     0.00      0.103     8         0      433,832
020 release 2.0          4917f06    release    0.085     0.00      0.103     8         0      433,832
021 trunk cells           9d01d39    signoff    0.002     0.00      0.111     8         0      431,055
022 release 2.0          5ee1ffd    release    0.002     0.00      0.111     8         0      431,055
023 power baseline       148dd24    analysis   \-        \-        \-        \-        \-     \-
024 timing correlation   7816469    antenna    0.199     0.00      0.099     8         0      429,793
025 trunk spacing        a4f1f60    analysis   \-        \-        \-        \-        \-     \-
026 SRAM port clocks     999c1ff    signoff    0.327     0.00      0.082     19        0      456,811
027 release 2.1          6a8b66d    release    0.327     0.00      0.082     19        0      456,811
028 mutant proofs        2126d3e    analysis   \-        \-        \-        \-        \-     \-
029 compact, column      cb3b26f    groute     \-        \-        \-        860       \-     \-
030 compact, terrain N   b56e0e6*   groute     \-        \-        \-        1,757     \-     \-
031 compact, terrain S   cd44530    groute     0.568     0.00      0.112     83        \-     472,921
032 compact layout       6a36fa9    signoff    0.540     0.00      0.079     87        0      461,620
033 release 3.0          bf645fd    release    0.540     0.00      0.079     87        0      461,620
034 mutant 91            880c618    analysis   \-        \-        \-        \-        \-     \-
035 bank word clears     880c618    analysis   \-        \-        \-        \-        \-     \-
036 compact seeds        e4abbd8    signoff    0.353     0.00      0.081     19        0      462,317
037 46% floorplans       cfcaead    groute     0.460     0.00      0.092     4         \-     455,861
038 46% layout           a61e1d5    signoff    0.477     0.00      0.096     4         0      456,060
039 sign-off memory      0370bd6    analysis   \-        \-        \-        \-        \-     \-
040 release 3.1          9bbe077    release    0.477     0.00      0.096     4         0      456,060
041 compact pockets      bc20ca9    signoff    0.353     0.00      0.081     19        0      462,317
042 wide floorplan       0a3f231    signoff    0.443     0.00      0.085     0         0      451,477
043 wide review          0e5f80e    analysis   \-        \-        \-        \-        \-     \-
044 SRAM derates         d32705d    signoff    0.476     0.00      0.096     4         \-     456,060
045 wide mutants         caa337e    analysis   \-        \-        \-        \-        \-     \-
046 4.0 candidate        dda903f    signoff    0.443     0.00      0.085     0         0      451,477
047 locked bench probe   d331236    analysis   \-        \-        \-        \-        \-     \-
048 compact hold cells   72308d9    eco        \-        \-        \-        \-        \-     \-
049 wide trunks          d331236    droute     \-        \-        \-        \-        \-     \-
050 release 4.0          d331236    release    0.443     0.00      0.085     0         0      451,477
051 prefetch region      4e23fb8    eco        0.407     0.00      0.057     1         0      461,005
052 5.0 candidate        a4245a0    signoff    0.407     0.00      0.057     1         0      461,005
053 release 5.0          9cbcb94    release    0.407     0.00      0.057     1         0      461,005
054 signoff checks       a72fc17    analysis   \-        \-        \-        \-        \-     \-
055 guard all outlines   c8038bb    signoff    0.445     0.00      0.058     1         0      461,239
056 release 5.1          e356414    release    0.445     0.00      0.058     1         0      461,239
=======================  =========  =========  ========  ========  ========  ========  =====  =========

2 Worst setup paths at 90 MHz
=============================

The ten worst setup paths at 11.111 ns after each decisive change are
listed below, one per endpoint, from a timer session on the run's sign-off
netlist and parasitics (mode ``func``, ss_100C_1v60, core period 11.111 ns).
Release 1.1 (run 016) was built at 12.5 ns.

Release 1.1, run 016:

======= ============================================== ==============================================
Slack   Startpoint                                     Endpoint
======= ============================================== ==============================================
-0.682  ``pix_ready``                                  ``u_walker.beat_row[9]``
-0.608  ``u_resampler.sel_y_f3[7]``                    ``u_resampler.vertical_product[3][13]``
-0.590  ``u_height.h_height[2]``                       ``u_proj.p1_term_y[31]``
-0.583  ``u_resampler.sel_y_f3[7]``                    ``u_resampler.vertical_product[3][22]``
-0.539  ``u_height.h3_top[1]``                         ``u_height.h_height[0]``
-0.531  ``u_proj.r3_reciprocal[1]``                    ``u_proj.d1_y[30]``
-0.502  ``u_resampler.sel_y_f3[7]``                    ``u_resampler.vertical_product[3][23]``
-0.498  ``u_proj.r3_reciprocal[1]``                    ``u_proj.d1_y[36]``
-0.495  ``u_proj.r3_reciprocal[1]``                    ``u_proj.d1_y[35]``
-0.493  ``u_resampler.sel_x_f1[4]``                    ``u_resampler.horizontal_product[3][2][16]``
======= ============================================== ==============================================

Run 017, synthesis and layout at 11.111 ns with the placement of 1.0:

======= ============================================== ==============================================
Slack   Startpoint                                     Endpoint
======= ============================================== ==============================================
+0.099  ``fill_data[61]``                              ``u_tiles.u_fill.queue_data[29]``
+0.207  ``fill_valid``                                 ``u_tiles.slot_state[14]``
+0.260  ``fill_valid``                                 ``u_tiles.u_fill.queue_word[2]``
+0.268  ``fill_data[12]``                              ``u_tiles.u_fill.queue_data[12]``
+0.273  ``fill_valid``                                 ``u_tiles.slot_state[12]``
+0.283  ``fill_data[51]``                              ``u_tiles.u_fill.queue_data[19]``
+0.293  ``fill_valid``                                 ``u_tiles.slot_state[10]``
+0.301  ``fill_valid``                                 ``u_tiles.slot_state[4]``
+0.326  ``fill_data[63]``                              ``u_tiles.u_fill.queue_data[31]``
+0.349  ``fill_valid``                                 ``u_tiles.u_fill.queue_slot[2]``
======= ============================================== ==============================================

Run 018, routability-driven placement:

======= ============================================== ==============================================
Slack   Startpoint                                     Endpoint
======= ============================================== ==============================================
+0.328  ``u_resampler.sel_x_f1[5]``                    ``u_resampler.horizontal_product[3][2][11]``
+0.333  ``u_resampler.horizontal_sum[2][1]``           ``u_resampler.vertical_product[1][15]``
+0.335  ``u_resampler.sel_x_f1[3]``                    ``u_resampler.horizontal_product[3][1][11]``
+0.344  ``u_resampler.horizontal_sum[2][1]``           ``u_resampler.vertical_product[1][19]``
+0.346  ``u_resampler.sel_x_f1[0]``                    ``u_resampler.horizontal_product[2][0][14]``
+0.347  ``fill_data[33]``                              ``u_tiles.u_fill.queue_data[33]``
+0.363  ``u_resampler.horizontal_sum[2][1]``           ``u_resampler.vertical_product[1][22]``
+0.364  ``u_resampler.horizontal_sum[2][1]``           ``u_resampler.vertical_product[0][22]``
+0.381  ``fill_data[56]``                              ``u_tiles.u_fill.queue_data[56]``
+0.384  ``u_resampler.horizontal_sum[2][1]``           ``u_resampler.vertical_product[1][14]``
======= ============================================== ==============================================

Run 019, fill queue registers under the fill pins:

======= ============================================== ==============================================
Slack   Startpoint                                     Endpoint
======= ============================================== ==============================================
+0.236  ``u_regs.shadow_q[397]``                       ``u_proj.p1_term_z[20]``
+0.245  ``u_regs.shadow_q[397]``                       ``u_proj.p1_term_z[28]``
+0.273  ``u_resampler.sel_y_f3[7]``                    ``u_resampler.vertical_product[3][19]``
+0.293  ``u_regs.shadow_q[397]``                       ``u_proj.p1_term_z[22]``
+0.296  ``u_regs.shadow_q[411]``                       ``u_proj.p1_term_z[30]``
+0.315  ``u_resampler.sel_y_f3[7]``                    ``u_resampler.vertical_product[3][13]``
+0.316  ``u_regs.shadow_q[413]``                       ``u_proj.p1_term_z[29]``
+0.325  ``u_regs.shadow_q[397]``                       ``u_proj.p1_term_z[23]``
+0.335  ``u_regs.shadow_q[397]``                       ``u_proj.p1_term_z[24]``
+0.337  ``u_regs.shadow_q[397]``                       ``u_proj.p1_term_z[25]``
======= ============================================== ==============================================

Run 021, trunk cells mirrored and trunk repair:

======= ============================================== ==============================================
Slack   Startpoint                                     Endpoint
======= ============================================== ==============================================
+0.201  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[20]``
+0.215  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[28]``
+0.235  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[22]``
+0.235  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[18]``
+0.245  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[14]``
+0.269  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[23]``
+0.273  ``u_proj.r3_reciprocal[8]``                    ``u_proj.d1_y[36]``
+0.273  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[30]``
+0.280  ``u_proj.r3_reciprocal[1]``                    ``u_proj.d1_y[35]``
+0.280  ``u_regs.shadow_q[405]``                       ``u_proj.p1_term_z[24]``
======= ============================================== ==============================================

Run 026, SRAM port clocks (the layout of release 2.1):

======= ============================================== ==============================================
Slack   Startpoint                                     Endpoint
======= ============================================== ==============================================
+0.327  ``u_regs.shadow_q[8]``                         ``u_tiles.u_request.prefetch_valid``
+0.479  ``u_proj.r3_reciprocal[3]``                    ``u_proj.d1_x[26]``
+0.479  ``u_resampler.sel_x_f1[6]``                    ``u_resampler.horizontal_product[2][3][17]``
+0.496  ``u_regs.shadow_q[417]``                       ``u_proj.p1_term_z[30]``
+0.509  ``u_proj.r3_reciprocal[3]``                    ``u_proj.d1_x[31]``
+0.521  ``u_proj.r3_reciprocal[3]``                    ``u_proj.d1_x[24]``
+0.529  ``u_regs.shadow_q[417]``                       ``u_proj.p1_term_z[29]``
+0.553  ``u_proj.r3_reciprocal[3]``                    ``u_proj.d1_x[28]``
+0.569  ``u_resampler.sel_x_f1[0]``                    ``u_resampler.horizontal_product[0][0][10]``
+0.570  ``u_resampler.sel_x_f1[6]``                    ``u_resampler.horizontal_product[2][3][15]``
======= ============================================== ==============================================
