.. ==========================================================================
.. 001_clock_slew.rst : clock tree slew aim at the slow corner
.. ==========================================================================

=======================================
001 Clock tree slew aim
=======================================

1 Cause
=======

The first clock tree was built with the 0.5 ns clock-path limit of the
constraints in mind and an aim of 0.30 ns at the register clock pins. Read
on placement parasitics in separate sessions at the slow and the typical
corner, the worst register clock pin came out at 0.378 ns and 0.238 ns, at
the SRAM clock pin ``u_tiles.g_bank[4].u_bank.u_macro/clk0``. Sign-off also
holds every clock pin to 0.15 ns at the typical corner, and the typical slew
of this tree is about 0.63 of the slow one, so the slow-corner aim has to
stay near 0.2 ns.

2 Fix
=====

The aim (``clock_max_slew`` in ``flow/settings.tcl``) was set to 0.20 ns. The
tree of ``core_clk`` grew from 360 to 451 buffers and its latency at the slow
corner by about 0.1 ns.

The results before and after are listed below.

=========================================  ==========  ==========
Figure                                     0.30 ns     0.20 ns
=========================================  ==========  ==========
Worst register clock pin, slow (ns)        0.378       0.205
Worst register clock pin, typical (ns)     0.238       0.131
Mean register clock pin, typical (ns)      0.148       0.107
core_clk latency, slow (ns)                3.38-3.61   3.52-3.66
core_clk tree skew (ps)                    231         138
Setup WNS after the tree (ns)              0.816       0.682
=========================================  ==========  ==========

3 Not checked
=============

The figures rest on placement estimates and on the SRAMs' typical view. The
sign-off ``clocks`` check, on extracted parasitics of a later layout, passed
with the 0.20 ns aim.
