.. ==========================================================================
.. 048_compact_hold_cells.rst : hold-repair cells in the compact layout's window
.. ==========================================================================

====================================================
048 Hold-repair cells in the compact layout's window
====================================================

1 Cause
=======

The project's hold-repair cell check failed on the compact layout in run
046: 13 paths within 0.5 ns of the worst 90 MHz setup slack at
ss_100C_1v60 pass a hold-repair cell. Twelve run from ``trk_in_data`` to
``u_pass.stage1_data`` through a port hold cell (``dlygate4sd3_1``), one
from H1's port 0 to ``u_height.captured_posts[28]`` through ``hold18900``,
with +0.939 to +0.982 ns of setup against a worst of +0.486 ns.

On release 3.1's compact layout (run 032) the same check gave a worst of
+0.540 ns and no hold-repair cell in the window to +1.040 ns. The paths
entered the window with the new layout of run 041, whose pass-through paths
are slower, and not with the derived SRAM derates, which these paths do not
cross. Run 046's record and the README had given the derates as the cause;
both are corrected.

The hold that these cells carry was read on the sign-off's parasitics of run
046 (``sta`` on the 90 MHz run's netlist and extraction, commit
``dda903f``). At ff_n40C_1v95 in mode ``func`` the twelve port paths have
+0.26 to +0.30 ns of hold, which looks like room to spare, but sign-off's
mode ``shift`` times the same inputs against the slow corner's clock
arrivals, where they have far less.

2 Trials
========

An ECO step was tried on the compact layout (``make OUTLINE=compact eco``
on ``72308d9`` with a changed ``flow/eco.tcl``, not committed): each
hold-repair buffer or delay cell on a path within 0.5 ns of the worst setup
slack of the function mode gets the master of least delay, no wider than
its own, that keeps 0.05 ns of hold (the flow's hold margin) on every path
through it, and the changed nets are routed again. The flow's worst setup
slack, with the paths from ``scan_en`` left out as the sign-off's function
mode holds it at 0, was +0.486 ns, the check's own figure, and the flow
found 27 cells in the window.

================ ============================= ============================================
Trial            Changed                       Outcome
================ ============================= ============================================
Hold at the      22 of 27, ``dlygate4sd3_1``   Sign-off slack check at 90 MHz: hold
flow's fast      to ``dlygate4sd2_1`` (one     -0.057 ns in mode ``shift`` at ss_100C_1v60,
corner only      ``buf_2`` to ``buf_1``)       ``trk_in_data[57]`` to
                                               ``u_pass.stage1_data[57]``. The hold-cell
                                               check still found 2 paths
                                               (``hold18900``, ``hold17098``)
Hold at both of  6 of 27                       The other 21 keep ``dlygate4sd3_1``,
the flow's                                     because their hold at the flow's slow
corners                                        corner would fall below 0.05 ns, so the
                                               check cannot pass. Not signed off
================ ============================= ============================================

The command of the sign-off check in the first trial was ``signoff run
signoff/orw_engine_compact_90.toml --only slack --out build/so_c90_eco -j
4``, followed by ``make OUTLINE=compact report-hold-cells
HOLD_SIGNOFF_OUT=build/so_c90_eco``.

3 Outcome
=========

Neither trial was kept, and ``flow/eco.tcl`` is as before, so the compact
layout stays that of runs 041 and 046 (the ECO stage's DEF of all three
layouts was rebuilt and compared, with no difference). The port hold cells
in the window are needed for the pass-through inputs' hold in mode
``shift`` at the slow corner, and no master of less delay keeps it. The
compact layout therefore still fails the hold-repair cell check, by 13 paths
whose setup slack is 0.45 to 0.50 ns above the worst. Its sign-off passes at
both grades.
