.. ==========================================================================
.. 050_release_4_0.rst : make signoff and signoff run --release of release 4.0
.. ==========================================================================

=============================================================
050 Release 4.0: make signoff and signoff run --release
=============================================================

1 Method
========

The sources of commit ``d331236`` were cloned into a new folder with
``build/`` a link to a new, empty folder, and ``make signoff THREADS=8
SIGNOFF_OUTLINES="wide standard compact"`` ran there from 17:30 to 19:36,
127 minutes. It built the three layouts, signed off the six
configurations two at a time at -j 3, and ran the project's own checks of
each outline. The three layouts rebuilt into the finished DEFs of run 046
line for line, and the synthesized netlist of the released build equals
run 046's byte for byte.

Then ``signoff run signoff/NAME.toml --release -j 3 --out
build/release/NAME`` ran on each configuration in the same folder, two at a
time.

2 Verdicts of make signoff
==========================

The last line of each sign-off log is quoted below
(``build/signoff_logs/NAME.log``).

.. code-block:: text

   SIGNOFF PASS orw_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orw_engine_compact_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN orw_engine_wide (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN orw_engine_wide_90 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The derivative's mutant check is open on the row of ``tb/pending``. Every
figure that the six runs recorded equals run 046's: setup at
ss_100C_1v60 +1.214 and +0.477 ns on the 46% layout, +1.180 and +0.486 ns
on the compact layout, +1.752 and +0.363 ns on the derivative (80 and 90
MHz); hold at ff_n40C_1v95 +0.096, +0.081 and +0.065 ns; power 117.5 and
125.8 mW, 118.2 and 126.6 mW, 107.2 and 114.2 mW; sustained rate 0.8183 on
the released build and 0.9202 on the derivative.

Of the project's own checks of each outline, the placed-design check, clock
slew at every corner and mode, the trunk rule and its drawn
spacing, the clock tree and scan enable reports, the views against both
sign-offs (256 items passed each time) and scan shift through all eight
chains passed on all three layouts, and the four-state runs passed on the
released build and, for the first time, on the derivative's RTL. The
hold-repair cell check passed on the 46% layout (worst +0.477 ns, window
to +0.977 ns, 0 of 3,404 paths) and the derivative (+0.363, +0.863 ns, 0 of
1,223) and failed on the compact layout as in run 046 (+0.486, +0.986 ns,
13 of 1,835 paths; run 048), so ``make signoff`` ended with an error.

3 Memory and disk
=================

The peaks of each sign-off run, sampled by ``scripts/peak_memory.py``, are
listed below.

=========================== ========= ========= ========== ============ ============
Configuration               Peak (GB) At (s)    Run (s)    Disk at most Disk at end
                                                           (GB)         (GB)
=========================== ========= ========= ========== ============ ============
``orw_engine_wide``         18.92     635       1,681      1.75         1.70
``orw_engine_wide_90``      16.14     734       1,807      1.72         1.70
``orw_engine``              19.08     1,429     1,748      1.84         1.73
``orw_engine_90``           17.45     1,270     1,668      1.89         1.73
``orw_engine_compact``      13.29     415       1,533      1.59         1.51
``orw_engine_compact_90``   12.83     961       1,502      1.62         1.51
=========================== ========= ========= ========== ============ ============

The least memory available to the machine while two runs shared it was
14.35 GB. The build folder held 20 GB at the end, with 43 GB of the disk
free. ``SIGNOFF_AT_ONCE`` stays at 2 and ``SIGNOFF_JOBS`` at 3, as run 046
found: three runs would need up to about 57 GB of the 48.

4 Verdicts of signoff run --release
===================================

The last line of each ``--release`` log is quoted below
(``build/release_logs/NAME.log``), with the mutant check's line for the
full draw.

.. code-block:: text

   SIGNOFF FAIL orw_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL orw_engine_90 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL orw_engine_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL orw_engine_compact_90 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL orw_engine_wide (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL orw_engine_wide_90 (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)

In each run the control draw passed with 17 of 20 caught. The survivors of
the full draw are mutants 5, 12, 18, 21, 23 and 26 in the released build
and 4, 11, 16, 19, 21, 24 and 28 in the derivative. The extra testbenches,
which a release does not count, catch 21 and 23 in the released build and
19 and 21 in the derivative (``cell_fresh`` held at 1 and H1's port 0
chip select held active in both), and no other run of the locked
testbench catches any survivor (run 047). The
derivative's row in ``tb/pending`` does not hold at a release, where
nothing may be open. The runs took 23 to 30 minutes each, two at a time, from 19:37 to 20:56.

5 Outcome
=========

Release 4.0 is commit ``d331236`` (tag ``v4.0``). The four configurations
of the released build pass ``make signoff``, the derivative's two are open
on its mutant bar, and all six fail ``signoff run --release`` on the mutant
bar alone. The compact layout fails the project's hold-repair cell check.
Release 3.1 stays the last release that passes ``signoff run --release``.
