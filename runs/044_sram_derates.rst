.. ==========================================================================
.. 044_sram_derates.rst : released layouts timed with the derived SRAM derates
.. ==========================================================================

=================================================
044 Released layouts with the derived SRAM derates
=================================================

1 Change
========

Specification 7.4 now derives the SRAM derates from the corner views of the
kit's older 32 x 256 macro. The first table (commit ``701268c``) gave 1.40
late and 1.18 early at ss_100C_1v60 and 0.88 late and 0.79 early at
ff_n40C_1v95, against 1.18 / 0.90 and 1.10 / 0.90 before. Sign-off's
``sdc`` check then failed in the compact outline's 90 MHz sign-off of run
041, because it holds a typical-only view to at least 10% each way about
typical at every corner, and 1.18 early and 0.88 late fall inside that
band. The kept table therefore takes the more pessimistic of the derived
value and that bound: 1.40 / 0.90 at the slow corner, 1.10 / 0.90 at the
typical one and 1.10 / 0.79 at the fast one. The 46% and compact layouts
keep the old table up to the finished layout. Their ECO stage and
sign-off read the new one.

2 Method
========

Both layouts were rebuilt with the kept table, with ``make THREADS=6 eco``
and ``make OUTLINE=compact THREADS=6 eco``. The netlist, the placed DEF
and the finished DEF of each outline were compared with those of the
release 3.1 build and are byte for byte equal. The ECO stage then timed
each layout against the derived derates and found nothing to repair, so
each routed DEF is that of release 3.1 (runs 038 and 032).

Sign-off's ``slack`` and ``sdc`` checks were run on each configuration
(``signoff run CONFIG --only slack,sdc -j 3``), and
``scripts/report_sram_slack.py`` read the worst setup and hold paths that
start or end at an SRAM pin from its tables, and from those of the release
3.1 sign-off runs.

3 Results
=========

The slack check passed on all four configurations (45 of 45 items each),
and so did the sdc check (23 of 23).
The worst slacks are listed below in ns, release 3.1 against the derived
derates.

=========================== ==================== ==================== ==================== ====================
Figure                      ``orw_engine``       ``orw_engine_90``    ``orw_engine_compact``    ``..._compact_90
=========================== ==================== ==================== ==================== ====================
Worst setup, ss             +1.299, +1.214       +0.477, +0.477       +1.451, +1.361       +0.540, +0.540
Worst setup from an SRAM    +1.299, +1.214       +0.605, +0.520       +1.451, +1.361       +0.756, +0.666
output, ss
Worst setup into an SRAM    +1.909, +1.909       +0.520, +0.520       +2.449, +2.449       +1.060, +1.060
pin, ss
Worst setup from an SRAM    +4.311, +4.311       +3.617, +3.617       +4.353, +4.353       +3.658, +3.658
output, ff
Worst hold, ff              +0.096, +0.096       +0.096, +0.096       +0.079, +0.079       +0.079, +0.079
Worst hold into an SRAM     +0.312, +0.312       +0.312, +0.312       +0.279, +0.279       +0.279, +0.279
pin, ff
=========================== ==================== ==================== ==================== ====================

Only the setup paths launched by an SRAM at the slow corner moved. The read paths from a bank's port to
the window registers lost 0.085 ns at ss on the 46% layout and 0.090 ns on
the compact one, and they are the worst setup paths at 80 MHz on both. At
90 MHz the worst paths stay in the projection (46%, ``u_proj.p1_term_x[5]``
to ``u_proj.p2_x[31]``) and in the height product (compact,
``u_height.h_height[11]`` to ``u_proj.p1_term_z[20]``). The setup and hold
constraints of the SRAM pins are not derated, so paths into the SRAMs did
not move. No hold path from an SRAM output is among the paths that the
tables list at either corner, and every path's hold at ff is at least
the worst of +0.096 ns (46%) and +0.079 ns (compact), which did not move.

4 Not run
=========

The full sign-off of each configuration on these sources runs with
``make signoff`` at the release. The power and IR figures do not depend on
the derates and were not run again here.
