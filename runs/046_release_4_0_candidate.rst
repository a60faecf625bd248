.. ==========================================================================
.. 046_release_4_0_candidate.rst : make signoff on all six configurations
.. ==========================================================================

=================================================
046 Release 4.0 candidate: six configurations
=================================================

1 Method
========

The sources of commit ``dda903f`` were cloned into a new folder with
``build/`` a link to a new, empty folder, and ``make signoff THREADS=8
SIGNOFF_OUTLINES="wide standard compact"`` ran there. The order of the
outlines puts the derivative's sign-off runs first and changes nothing
else. The clone was started on ``200a106`` and brought to ``dda903f``
while the layouts were being built, before the first sign-off run began;
the two commits between them add the derivative's sustained-rate goal and
the recorded figures of ``runs/signoff.csv``, which no layout stage reads.

The three layouts rebuilt byte for byte: the 46% layout into the finished
DEF of run 038, the compact layout into that of run 041 at seed 1, and the
derivative into that of run 042. The six sign-off runs ran two at a time
at -j 3, and the project's own checks of each outline followed.

2 Verdicts
==========

The verdicts are listed below.

=========================== ============= ==============================================
Configuration               Verdict       Checks
=========================== ============= ==============================================
``orw_engine_wide``         SIGNOFF OPEN  29 passed, mutants open in ``tb/pending``
``orw_engine_wide_90``      SIGNOFF OPEN  29 passed, mutants open in ``tb/pending``
``orw_engine``              SIGNOFF PASS  30 passed
``orw_engine_90``           SIGNOFF PASS  30 passed
``orw_engine_compact``      SIGNOFF PASS  30 passed
``orw_engine_compact_90``   SIGNOFF PASS  30 passed
=========================== ============= ==============================================

Four checks do not apply to any configuration (frozen, rebuilt, levels,
faults). The derivative's mutant check caught 25 of 30 in the full draw
and 18 of 20 in the control draw. That of the released build caught 26 of
30 and 18 of 20, two of the full draw by an extra testbench
(``orw_victim_tb`` and ``orw_shift_terrain_tb``), so the locked testbench
alone catches 24 of 30 there. The moves of shared code into include files
(commit ``6d56f9e``) changed the draw of the released build, whose
survivors are now mutants 5, 12, 18 and 26 of the full draw: 5 and 12 are
of the kinds proved equivalent in run 028, 18 only adds held-word clears,
and 26 leaves ``u_tiles.reset_done`` without its reset.

Of the project's own checks of each outline, the placed-design check, clock
slew at every corner and mode, the trunk rule and its drawn spacing, the
clock tree and scan enable reports, the views against both sign-offs of
each outline (256 items passed each time) and scan shift through all eight
chains passed on all three layouts, and the four-state runs on the
released build. The hold-repair cell check passed on the 46% layout and on
the derivative and failed on the compact layout: 13 paths within 0.5 ns of
its worst 90 MHz setup slack (+0.486 ns) pass a hold-repair cell, among
1,835 paths to 414 endpoints in that window. ``make signoff`` therefore
ended with an error after 140 minutes. Run 041 had not run this check on
the closed pockets at any seed. Twelve of the 13 paths run from
``trk_in_data`` to ``u_pass.stage1_data`` through a port hold cell, and one
from H1's port 0 to ``u_height.captured_posts[28]``, with +0.939 to +0.982
ns of setup, against a window to +0.986 ns
(``build/compact/cons/hold_cells.log``). They entered the window with the
layout of run 041: on release 3.1's compact layout the check passed with a
worst of +0.540 ns. An earlier version of this record gave the derived SRAM
derates as the cause, which these paths do not cross (run 048).

The hold-repair cells of each layout, by class, are listed below.

=================== ======== ========== ======= ============
Layout              All      Scan shift Port    Functional
=================== ======== ========== ======= ============
46% (run 038)       702      78         183     441
Compact (run 041)   730      44         331     355
Derivative (042)    719      21         319     379
=================== ======== ========== ======= ============

3 Memory and disk
=================

``make signoff`` now samples, for each run, the proportional set size of
the run's process tree every 2 s and the disk of its folder every 30 s
(``scripts/peak_memory.py``). The peaks are listed below.

=========================== ========= ========= ========== ============ ============
Configuration               Peak (GB) At (s)    Run (s)    Disk at most Disk at end
                                                           (GB)         (GB)
=========================== ========= ========= ========== ============ ============
``orw_engine_wide``         17.96     1,317     1,973      1.72         1.70
``orw_engine_wide_90``      18.02     1,330     2,034      1.72         1.70
``orw_engine``              18.95     1,166     1,825      1.87         1.73
``orw_engine_90``           19.05     1,164     1,936      1.81         1.73
``orw_engine_compact``      15.04     1,092     1,649      1.58         1.51
``orw_engine_compact_90``   12.83     311       1,493      1.65         1.51
=========================== ========= ========= ========== ============ ============

Two runs side by side need at most about 38 GB, which left at least
12.1 GB available to the machine, and three would need about 56 GB of
the 48. Each run's folder holds at most 1.9 GB, and the six runs with the
three layouts about 19 GB. ``SIGNOFF_AT_ONCE`` therefore stays at 2
and ``SIGNOFF_JOBS`` at 3.

4 Derivative against the 46% layout
===================================

The figures are those of the README, section 1.1, and of the integration
datasheet, section 14. The derivative's power at 80 and 90 MHz is 107.2
and 114.2 mW against 117.5 and 125.8 mW, of which the macros take 55.7 and
56.4 mW against 65.7 and 67.6 mW. Its worst setup at 90 MHz is +0.363 ns
(``u_regs.shadow_q[8]`` to ``u_tiles.u_request.prefetch_valid``), and its
worst hold at ff_n40C_1v95 +0.065 ns (``reg_req`` to ``u_regs.ack_q``).

5 Failed and unchecked
======================

Both configurations of the derivative ended open on the mutant bar, which
``tb/pending`` lists (run 045). The compact layout failed the project's
hold-repair cell check. The four-state runs read the released build's RTL
only. ``signoff run --release`` ran on ``orw_engine`` only, on the same layout
built in a second folder from commit ``3ab9884`` (``signoff run
signoff/orw_engine.toml --release -j 3``). It gave SIGNOFF FAIL on the
mutant check alone, 24 of 30 caught by the locked testbench against 26,
with the other 29 checks passed. The other five configurations were not
run with ``--release``. The scan
hops on one clock-tree leaf were not counted for the compact layout of run
041.
