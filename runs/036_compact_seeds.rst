.. ==========================================================================
.. 036_compact_seeds.rst : routing margin of the compact floorplan by seed
.. ==========================================================================

========================================
036 Compact floorplan and placement seed
========================================

1 Runs
======

The compact outline was routed globally at placement seeds 1, 2 and 3 on
the sources of commit ``2ffcb77``, at 4 threads, each seed in its own build
folder::

    make OUTLINE=compact THREADS=4 groute
    make OUTLINE=compact BUILD_DIR=build/seed2/compact PLACE_SEED=2 THREADS=4 groute
    make OUTLINE=compact BUILD_DIR=build/seed3/compact PLACE_SEED=3 THREADS=4 groute

The ``groute`` target also draws the congestion picture. The netlist and
macro views were copied from the release 3.0 build, whose synthesis stamp
equals that of these sources, so synthesis did not run again. Overflow is
the count of the stage's line ``global route: N gcells over the adjusted
capacity``, none short of tracks. Setup is the worst slack at the slow
corner at 11.111 ns and hold the worst at the fast corner, both from the
stage summary after repair on the global routes. The results are listed
below.

====  ========  ==========  =========  =====================
Seed  Overflow  Setup (ns)  Hold (ns)  Picture
====  ========  ==========  =========  =====================
1     87        +0.649      +0.102     ``036/seed1.png``
2     998       +0.214      +0.104     ``036/seed2.png``
3     105       +0.465      +0.100     ``036/seed3.png``
====  ========  ==========  =========  =====================

Seed 1 gives the 87 gcells of run 032. The 1,026 of seed 2 in run 031
came from an earlier netlist (``cd44530``). The pictures were reduced to a
palette of 96 colours with ImageMagick (``convert IN -colors 96 PNG8:OUT``).

2 Overflow at seed 2
====================

The places of the overflow were read from the stage's congestion report,
which is written again after repair on the global routes (1,014 markers at
seed 2 and 49 at seed 1). The markers by place are listed below. The
corridors are the strips between the bank columns and H0 or H1, and the
north-east mouth is the 100 um around the north-east corner of H0.

===============================================  =======  =======  ==========
Place                                            Seed 1   Seed 2   Direction
===============================================  =======  =======  ==========
East corridor beside H0 (y 700 to 1,064 um)      6        678      vertical
Pass-through channel between B4 and B5           0        113      horizontal
North-east mouth of H0                           7        107      both
West corridor beside H0 and H1                   34       91       vertical
Elsewhere                                        2        25
===============================================  =======  =======  ==========

The pockets of the floorplan are the corridors and the part of the
pass-through channel between each bank column's inner edge and the stage
region. Their cells at each seed are listed below, from the global route
DEF. Registers keep their RTL names, and each unnamed cell was given the
unit of most of its named neighbours (a repeater next to an SRAM pin takes
that SRAM). North nets join a cell in the pocket to a cell above it.

=====================================  ==========================  ==========================
Pocket                                 Seed 1                      Seed 2
=====================================  ==========================  ==========================
East corridor beside H0                17,980 um2, height 95%,     15,809 um2, projection
                                       146 north nets              94%, 264 north nets
West corridor beside H0                15,421 um2, resampler 86%   14,982 um2, resampler 86%
East corridor beside H1                5,117 um2, height 56%,      4,567 um2, height 45%,
                                       packer 28%                  projection 22%
West corridor beside H1                9,110 um2, resampler 85%    10,708 um2, resampler 79%
Pass-through channel, east part        2,410 um2, projection 55%   5,662 um2, height 36%,
                                                                   projection 36%
Pass-through channel, west part        961 um2                     1,583 um2
All pockets                            50,999 um2                  53,311 um2
=====================================  ==========================  ==========================

The east corridor beside H0 takes the six port-1 side pins of H0 (``addr1``,
``csb1``) and the ten port-0 side pins of B6, which face it, and the
corridor beside H1 the ten port-0 side pins of H1 and of B7. At seed 2 the
overflow markers of that corridor are crossed 9,469 times by 1,056 nets:
projection nets 4,627 times (49%), the nets of SRAM pins with their
repeaters 2,333 (25%), height nets 1,757 (19%) and others 752. Of these
crossings, 7,084 belong to nets that leave the corridor to the north.

The placement of the height interpolation differs most between the seeds.
The lowest tenth of its registers stands at y 582 um at seed 1, at 601 um at
seed 3 and at 1,088 um at seed 2, above the top of H0 (1,063.6 um).

The cause is the pockets of the floorplan. Each is closed by macros on
three sides and open at one end, and global placement puts about
51,000 um2 of logic into them at every seed. Which unit it puts there
follows from the seed. At seeds 1 and 3 the height interpolation takes the
east corridor, beside the terrain pins. At seed 2 it stands north of H0,
and the projection takes the corridor and the east end of the pass-through
channel. The projection's nets then run the length of the corridor and out
through its mouth, together with the SRAM pin nets that must leave the same
way, and that is where the overflow lies. The margin of seed 1 rests on
that choice of placement and not on the floorplan.

3 Fixes
=======

Each fix was tried to global route at all three seeds, except E, on the
sources of ``2ffcb77`` with the change. The tries are listed below, with the
reason for each and the overflow and setup of each seed (1, 2, 3) from the
global route stage.

===  ============================================  ==================  ==================  ==================================
Try  Change and reason                             Overflow            Setup (ns)          Outcome
===  ============================================  ==================  ==================  ==================================
A    Soft blockages in the corridors beside H0,    86, 184, 286        +0.367, +0.440,     Seed 3 filled the corridors beside
     where the overflow of seed 2 lies                                 +0.435              H1, and the channel between H0
                                                                                           and H1 overflowed (104 markers)
B    A and the corridors beside H1, which A        144, 183, 202       +0.200, +0.474,     The overflow moved to the
     filled                                                            +0.247              pass-through channel inside the
                                                                                           bank columns (78 to 146 markers)
C    B and the pass-through channel between the    12, 19, 13          +0.340, +0.274,     Trunk nets off the rule out of
     bank columns and the stage regions, the                           +0.471              detailed route 7, 0, 13, and 3 at
     last pocket                                                                           seed 1 after trunk repair
D    C and three sites of padding for the tree     19, 30, 7           +0.391, +0.227,     Trunk nets off the rule 2, 1, 6,
     cells and clock gates (2 before), which                           +0.454              none after trunk repair, but the
     stood more densely in the north centre                                                trunk check fails at every seed on
     column under C                                                                        spacing (section 5)
E    D with four sites of padding, so that the     24 (seed 1)         +0.397 (seed 1)     Trunk nets off the rule 19 out of
     trunks of neighbouring tree cells stand                                               detailed route and 4 after trunk
     further apart                                                                         repair, so seeds 2 and 3 were not
                                                                                           run
F    D with a trunk rule of 0.7 um spacing in the  19, 30, 7           +0.391, +0.227,     Trunk check passes at seed 1
     router (0.6 before), so that misses of                            +0.454              (least 0.700 um). Trunk nets off
     0.05 um stay at or above the check's                                                  the rule after trunk repair 0, 4,
     0.6 um                                                                                4
===  ============================================  ==================  ==================  ==================================

Under C the centre column north of H0 held 421,193 um2 of cells at seed 1,
against 377,029 um2 before (35.7% and 31.9% of its area). The three trunk
nets left off the rule at seed 1 lay at tree cells and clock gates there
(x 835 to 1,230 um, y 1,575 to 1,824 um), and the project's trunk check
failed on that layout with 6 pieces off the rule and 8 segments closer than
0.6 um. Under D the pockets hold 5,368 um2 of cells at seed 1, of which
4,654 um2 are repeaters that repair placed after global placement. The
congestion pictures of D are ``036/fixed_seed1.png`` to
``036/fixed_seed3.png``. F changes only the routes, so its global route is
that of D.

D is commit ``e4abbd8``: the settings ``corridor_blockages`` and
``passthrough_blockage`` in ``flow/outlines.tcl``, read by
``flow/floorplan.tcl``, and ``clock_cell_padding`` in the compact block.
The 46% outline sets both blockage settings empty. Its floorplan, placement,
clock tree and global route DEFs came out byte for byte as on ``2ffcb77``
(seed 1, 4 threads, 19 gcells over).

4 Layout with fix D
===================

The compact layout with D was taken to the end at seed 1 on commit
``e4abbd8`` with ``make OUTLINE=compact THREADS=4 eco views``. Its figures
from the stage reports and logs are listed below against the layout of
release 3.0 (run 033, 8 threads).

================================================  ==============  ==============
Figure                                            Run 033         D, seed 1
================================================  ==============  ==============
Gcells over the adjusted capacity                 87              19
Setup at 11.111 ns, slow corner, flow             +0.540 ns       +0.353 ns
Hold, fast corner, flow                           +0.077 ns       +0.081 ns
Trunk nets off the rule out of detailed route     3               2
Trunk nets off the rule after trunk repair        0               0
Router violations, antenna pins after the stage   0, 0            0, 0
Cells after the ECO stage                         45,197          44,072
Standard-cell area                                461,609 um2     462,317 um2
Wire length                                       3,029 mm        3,140 mm
Trunk check                                       pass            fail, 1 pair
================================================  ==============  ==============

The flow's worst setup path is now the scan enable's bound into a
``reg_clk`` register (``scan_en`` to ``u_regs.current[244]``, +0.353 ns).
The worst ``core_clk`` path runs from ``u_proj.t_ox[1]`` to the address of
B4 (+0.569 ns), against +0.540 ns from ``u_height.h_height[11]`` to
``u_proj.p1_term_z[20]`` in run 033.

The sign-off of the 90 MHz grade ran once on this layout (``signoff run
signoff/orw_engine_compact_90.toml -j 2 --out build/so_compact_90``, 47
minutes) and gave SIGNOFF FAIL. Its other 29 checks passed, and the record
check failed on the wire length, 3,140.5 mm against the 3,028.9 mm recorded
for release 3.0 with 60.6 mm allowed. The figures were not recorded again,
because the layout is not kept (section 6). Its figures are listed below
against run 033.

====================================  ==============  ==============
Sign-off figure, 90 MHz               Run 033         D, seed 1
====================================  ==============  ==============
Setup at ss_100C_1v60                 +0.540 ns       +0.571 ns
Hold at ff_n40C_1v95                  +0.079 ns       +0.081 ns
Power, workload                       125.97 mW       126.57 mW
Wire length                           3,028.9 mm      3,140.5 mm
====================================  ==============  ==============

The worst setup path at sign-off runs from B7's read data to
``u_resampler.window[1][23]``, and in run 033 from
``u_height.h_height[11]`` to ``u_proj.p1_term_z[20]``.

5 Trunk check
=============

The project's trunk check (``make check-clock-trunk``) was run on the
finished DEF of each seed, on ``2ffcb77`` and with D, and at seed 1 with F.
Its results are listed below.

====  ====================================  ====================================  ==========================
Seed  Commit ``2ffcb77``                    D                                     F
====  ====================================  ====================================  ==========================
1     Pass (run 033 build)                  Fail: 1 segment 0.556 um from         Pass, least 0.700 um
                                            another trunk
2     Fail: 4 pieces off the rule, 1        Fail: 1 segment 0.550 um from         Not run, 12 pieces off
      segment 0.550 um from another trunk   another trunk                         the rule after repair
3     Pass                                  Fail: 2 segments 0.550 um apart       Not run, 7 pieces off the
                                                                                  rule after repair
====  ====================================  ====================================  ==========================

Each failing segment of D faces another trunk, end to end on one track,
side by side or corner to corner, 0.05 um inside the 0.6 um of the rule.
The router writes no violation there, and the flow's trunk repair looks for
pieces off the rule only, so no stage of the flow finds them. F routes with
more spacing and then leaves more pieces off the rule at seeds 2 and 3.
Without a fix, seed 2 fails the same check, so the trunk rule also has
little margin against the seed.

6 Decision
==========

D removes the overflow at every seed but fails the trunk check at every
seed, and F passes it at seed 1 only. The flow therefore keeps the open
pockets of release 3.0 (commit ``02784c1`` takes ``e4abbd8`` back), whose
layout at seed 1 passed every check in run 033. Closing the pockets needs a trunk repair that
also moves tree cells at segments closer than the rule's spacing, in
``flow/droute.tcl``, which this run did not change. Until then the margin
of the compact floorplan against the seed stays open, with its cause named
in section 2.

7 Failed and unchecked
======================

The trunk check failed on D at seeds 1, 2 and 3, on C at seed 1 and on
``2ffcb77`` at seed 2. Seeds 2 and 3 were taken to the finished DEF only,
with and without the fix, and the ECO stage, views and sign-off ran for D
at seed 1 alone. F was not taken past the finished DEF, and its sign-off
was not run. Tries A and B stopped at global route, and C ran to the end
at seed 1 and to detailed route at seeds 2 and 3. The 46% outline was
compared up to global route, and its later stages were not run again.
``make outline-checks`` was not run on any of these layouts.
