.. ==========================================================================
.. 024_timing_correlation.rst : flow timing against the 90 MHz sign-off
.. ==========================================================================

=======================================
024 Timing correlation at 90 MHz
=======================================

1 Flow's worst slack
====================

On the release 2.0 layout (commit ``5ee1ffd``, build of run 022) the flow
reports +0.002 ns of setup at 11.111 ns and ss_100C_1v60, and the 90 MHz
sign-off reports +0.201 ns. The flow's figure is that of its last stage,
the antenna stage, which loads the routed database after the ECO with both
cell libraries and the SRAM views, the functional constraints of each scene
with the corner's derates, and the parasitics that the router's own
extractor wrote into ``build/flow/eco/spef_after``. Its worst path is not
the sign-off's, as its report shows.

.. code-block:: text

   Startpoint: u_proj.p2_z[23]$_DFF_P_
   Endpoint: u_proj.r1_seed[0]$_DFF_P_
                            4.153   15.264   clock network delay (propagated)
                           -0.400   14.864   clock uncertainty
                            0.460   15.323   clock reconvergence pessimism
                           -0.438   14.885   library setup time
                                   -14.883   data arrival time
                                     0.002   slack (MET)

The sign-off times the same path at +0.340 ns. The ECO stage had found
-0.007 ns on this database before its repair, resized one cell for setup,
and then added 316 hold buffers and resized 33 cells in the same round.

.. code-block:: text

   before the ECO: setup -0.007 ns, hold 0.111 ns, 0 slew and 0 capacitance violations
   hold repair: 316 cells added, 33 resized
   after the ECO: setup 0.002 ns, hold 0.111 ns, 0 slew and 0 capacitance violations

2 Ten worst sign-off paths
==========================

The ten worst setup paths of the sign-off (mode ``func``, ss_100C_1v60,
90 MHz, one per endpoint) were timed in the flow's timer exactly as the
antenna stage loads the database, by ``make correlation`` with the run 022
build and sign-off as inputs (section 6). The slacks are listed below,
flow minus sign-off in the difference column.

====  ==============================  =================================  ========  =========  ========
Rank  Endpoint                        Startpoint                         Flow ns   Sign-off   Diff. ns
====  ==============================  =================================  ========  =========  ========
1     ``u_proj.p1_term_z[20]``        ``u_regs.shadow_q[405]``           +0.033    +0.201     -0.169
2     ``u_proj.p1_term_z[28]``        ``u_regs.shadow_q[405]``           +0.024    +0.215     -0.190
3     ``u_proj.p1_term_z[22]``        ``u_regs.shadow_q[405]``           +0.066    +0.235     -0.169
4     ``u_proj.p1_term_z[18]``        ``u_regs.shadow_q[405]``           +0.052    +0.235     -0.183
5     ``u_proj.p1_term_z[14]``        ``u_regs.shadow_q[405]``           +0.066    +0.245     -0.178
6     ``u_proj.p1_term_z[23]``        ``u_regs.shadow_q[405]``           +0.102    +0.269     -0.167
7     ``u_proj.d1_y[36]``             ``u_proj.r3_reciprocal[8]``        +0.055    +0.273     -0.218
8     ``u_proj.p1_term_z[30]``        ``u_regs.shadow_q[405]``           +0.105    +0.273     -0.169
9     ``u_proj.d1_y[35]``             ``u_proj.r3_reciprocal[1]``        +0.030    +0.280     -0.250
10    ``u_proj.p1_term_z[24]``        ``u_regs.shadow_q[405]``           +0.101    +0.280     -0.180
\-    ``u_proj.r1_seed[0]``           ``u_proj.p2_z[23]``                +0.003    +0.340     -0.337
====  ==============================  =================================  ========  =========  ========

Every one of the ten differs by more than 50 ps, and the flow is always the
slower. The cause of each is the extraction. With the sign-off's parasitics
in place of the stage's, the same session and database give the sign-off's
slack to within 3 ps on all ten (section 5). The last row is the flow's own
worst path, which the sign-off does not count among its ten.

3 Largest difference taken apart
================================

Each path was split into launch clock latency, data path, capture clock
latency, common-path pessimism removal, uncertainty and setup time. The
split of the sign-off's ``setup.rpt`` gives the reference for ranks 1 to 5,
which that report holds. For the other paths the reference is the flow's
timer on the sign-off's extraction of the same database, which matches the
sign-off's slacks to 3 ps. The parts of the largest difference (rank 9)
and of rank 1 are listed below, flow minus reference in ns. Slack is the
capture latency, common-path credit, uncertainty and setup time less the
launch latency and data path, so the last row is their signed sum.

===================================  =======================  =======================
Part                                 Rank 9, ``d1_y[35]``     Rank 1, ``p1_term_z[20]``
===================================  =======================  =======================
Reference                            flow on sign-off RC      sign-off report
Launch clock latency                 +0.139                   +0.135
Data path, clock to D                +0.238                   +0.132
Capture clock latency                +0.123                   +0.094
Common-path pessimism removal        +0.004                   +0.004
Uncertainty                          0.000                    0.000
Library setup time                   -0.001                   +0.001
Slack                                -0.250                   -0.169
===================================  =======================  =======================

The flow's own worst path (``r1_seed[0]``) splits as +0.125 ns launch,
+0.333 ns data, +0.107 ns capture and +0.013 ns common-path credit. Its
data path is 30 stages, the longest of the compared paths.

Stage by stage on rank 9, every cell of the path is slower on the stage's
parasitics and every net is faster or equal. The sums are listed below.

==================  ======  ==========  =========
Segment             Stages  Cells ns    Nets ns
==================  ======  ==========  =========
Launch clock        12      +0.181      -0.042
Data path           26      +0.238      -0.000
Capture clock       12      +0.155      -0.032
==================  ======  ==========  =========

The cells are slower because their loads are larger. The data path of rank
9 drives 0.480 pF on the stage's parasitics and 0.455 pF on the sign-off's
(5.4% more), and the root buffer ``clkbuf_0_core_clk`` drives 0.198 against
0.186 pF, so its output slew is 0.313 against 0.298 ns. The nets are faster
because the router's extractor builds fewer and smaller resistors: the net
``clknet_0_core_clk`` has 4 resistors of 172 ohms in all against 11 of
417 ohms. Over the whole design the two extractions compare as listed
below.

=========================  ================  ================  ================  ================
Extraction                 C at ss, pF       R sum at ss,      C at ff, pF       R sum at ff,
                                             kohm                                kohm
=========================  ================  ================  ================  ================
Router's (stage files)     549.53            5,680             438.98            4,184
Sign-off's                 521.90            5,914             432.33            4,346
Router's against sign-off  +5.3%             -4.0%             +1.5%             -3.7%
=========================  ================  ================  ================  ================

The other settings were read and found equal. Both timers take the
functional constraints with ``SIGNOFF_ROLE`` slow (cell derates 1.13 and
0.95, net derates 1.05 and 0.95), 0.4 ns of setup uncertainty, propagated
clocks with common-path pessimism removed, the ss_100C_1v60 cell library
and the same run-time SRAM views. None of the compared paths passes an
SRAM, so the SRAM derates do not enter. The flow leaves ``scan_en`` free,
which touches none of these register paths. The router's extractor was
also tried with the sign-off's cut resistances and with each of its older
engine versions. The older versions read 522.08 pF, close to the sign-off's
total, but still left the four paths tried 0.10 to 0.21 ns below sign-off,
so no setting of that extractor matches.

4 Change
========

``extract_corners`` in ``flow/common.tcl``, which the detailed route, ECO
and antenna stages call, now writes a DEF of the database and runs the
hand-off extraction (``flow/extract.tcl``, unchanged) for each corner on
it, and reads those files. ``flow/settings.tcl`` gains the command that
runs it (``extract_command``). The hand-off views, the per-corner hold
repair, the floorplan and every sign-off limit are unchanged. Each
extraction of both corners adds about 40 s to the stages that call it.

The change makes the flow's setup repair less pessimistic. On the 2.0
database the flow's worst setup slack at ss rises from +0.002 to
+0.199 ns (by 0.196 ns), the ten paths gain 0.165 to 0.250 ns and the
flow's own worst path 0.337 ns, which leaves the flow 0 to 3 ps below the
sign-off. The ECO stage opened its round of 2.0 on the -0.007 ns that the
router's extraction gave, and on the sign-off's extraction it finds
+0.199 ns and opens none. At the fast corner the change goes the other
way. The flow's worst hold on the 2.0 database falls from +0.111 to
+0.105 ns, and on the detailed-route database from +0.111 to +0.099 ns,
nearer the sign-off's +0.089 ns.

5 Result
========

The same 2.0 database, timed again with the changed extraction
(``make correlation`` with ``CORRELATION_EXTRACT``), gives the slacks
listed below.

====  ==============================  ========  =========  ========
Rank  Endpoint                        Flow ns   Sign-off   Diff. ns
====  ==============================  ========  =========  ========
1     ``u_proj.p1_term_z[20]``        +0.199    +0.201     -0.002
2     ``u_proj.p1_term_z[28]``        +0.212    +0.215     -0.002
3     ``u_proj.p1_term_z[22]``        +0.233    +0.235     -0.002
4     ``u_proj.p1_term_z[18]``        +0.232    +0.235     -0.003
5     ``u_proj.p1_term_z[14]``        +0.242    +0.245     -0.003
6     ``u_proj.p1_term_z[23]``        +0.267    +0.269     -0.002
7     ``u_proj.d1_y[36]``             +0.272    +0.273     -0.001
8     ``u_proj.p1_term_z[30]``        +0.271    +0.273     -0.003
9     ``u_proj.d1_y[35]``             +0.280    +0.280     -0.000
10    ``u_proj.p1_term_z[24]``        +0.278    +0.280     -0.002
\-    ``u_proj.r1_seed[0]``           +0.340    +0.340     -0.000
====  ==============================  ========  =========  ========

.. code-block:: text

   timing_correlation: 10 of 10 paths within 0.050 ns of sign-off on extracted parasitics
   timing_correlation: PASS

The changed extraction of the 2.0 database equals the hand-off SPEF of
run 022 line for line at both corners, apart from the header. The
remaining 0 to 3 ps, with the flow the slower, is a difference between the
two timers' delay calculation on the same parasitics and is left as it is.

The flow was then run from synthesis to the antenna stage with the change
(``THREADS=4``). Every stage passed. The DEFs of global and detailed route
equal those of run 022 byte for byte, and the ECO stage made no repair, so
the routed design is 2.0's detailed-route database with its fill, 316 hold
buffers fewer than 2.0. ``signoff run signoff/orw_engine_90.toml --only
slack`` on it passed every slack item, and ``make correlation`` on that
build and sign-off passed with all ten paths within 3 ps. The figures are
listed below.

===========================================  ===================  ===================
Figure                                       Run 022              Changed flow
===========================================  ===================  ===================
Flow setup, ss, after detailed route         -0.003 ns            +0.199 ns
Flow hold, ff, after detailed route          +0.111 ns            +0.099 ns
ECO round                                    1 resized for        none
                                             setup, 316 hold
                                             buffers, 33 resized
Cells routed                                 42,822               42,506
Sign-off setup, ss, 90 MHz                   +0.201 ns            +0.202 ns
Sign-off hold, ss and ff                     +0.297, +0.089 ns    +0.298, +0.089 ns
Sign-off removal, ss and ff                  +0.440, +0.193 ns    +0.266, +0.127 ns
===========================================  ===================  ===================

Removal slack falls because the ECO's hold buffers of 2.0 had also padded
reset paths. It stays well above zero.

6 Use
=====

``make correlation`` times the ten worst setup paths of a 90 MHz sign-off
run in the flow's timer and fails where any differs from the sign-off by
more than 50 ps. ``CORRELATION_FLOW``, ``CORRELATION_SIGNOFF`` and
``CORRELATION_EXTRACT`` point it at another build, as for the tables
above. ``make correlation-selftest`` gives it a copy of the sign-off's
slacks raised by 0.1 ns, which fails the comparison, and a copy with none,
which stops it.

7 Not checked
=============

Only setup at ss_100C_1v60 and 90 MHz was compared path by path. The
flow's worst hold at ff on the 2.0 database is +0.105 ns on the sign-off's
extraction against the sign-off's +0.089 ns, at ``reg_req`` to
``u_regs.ack_q``. The budget of that port is taken from a reference
register near the mean clock arrival, and the flow chooses it
(``u_regs.current[176]``, 0.834 ns) before it reads parasitics, while the
sign-off chooses ``u_regs.holding_q[439]`` (0.817 ns) on its own. This
17 ps is not a setting of the flow and is left open. The changed flow's
layout ran only the sign-off's slack check, not the full sign-off, the
hand-off views or the project's own checks of a release, and it is not a
release layout.
