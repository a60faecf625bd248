.. ==========================================================================
.. 013_closure.rst : trunk rule, scan enable, spares and clock figures
.. ==========================================================================

=======================================
013 Closure of the hand-off items
=======================================

1 Run
=====

``make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on
commit ``cd2aaab`` (RTL unchanged since ``e080750``). It rebuilt the flow
from synthesis, wrote the hand-off views and took 26 minutes in all. The
sign-off gave SIGNOFF PASS and wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 79 s
   PASS  slack        45 of 45 items passed, 185 s
   PASS  gatesim      22 of 22 items passed, 370 s
   PASS  mutants      4 of 4 items passed, 473 s
   PASS  lvs          11 of 11 items passed, 795 s
   PASS  drc          3 of 3 items passed, 1249 s
   SIGNOFF PASS orw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the project's own checks, the clock trunk check, clock slew check, clock
tree and scan enable reports, and the comparison of the hand-off views (256
passed, 0 failed) passed. The placed-design check and the scan-shift
simulation failed, because they counted the 24 spare scan flops as flops
missing from the chains. Commit ``9dcb309`` counts the spares apart (and
fails where a spare is on a chain), and both then passed on the same
layout and netlist, as did the four-state run, which the failing
scan-shift target had kept from running.

2 Clock trunk rule
==================

2.1 Cause
---------

In the layout of ``aef5cad`` two trunk nets carried a second rule at
default spacing. The trunk check now also fails where a trunk net's rule
spaces met3 or met4 under twice the layer's spacing. On the routed DEF of
``aef5cad`` it fails with 43 findings on those two nets.

.. code-block:: text

   off   clknet_4_0__f_reg_clk rule clock_trunk_tight spaces met3 at 0.300 um, under 0.600
   off   clknet_2_0_0__00258_ rule clock_trunk_tight spaces met3 at 0.300 um, under 0.600
   FAIL  clock_trunk  236 trunk nets (518 leaf nets), 5721 segments over 78312 um checked, 2130 stubs left out, 43 rules or segments off ...

Before the ECO stage the router leaves a few trunk nets with pieces written
as TAPER, at the default width, away from their pins. In the layout with
spare cells, six of the seven tapered nets lay within x 1035 to 1070 um and
y 2080 to 2330 um, where the trees of ``reg_clk``, of the register
file's holding and shadow clock gates and two branches of ``core_clk`` run
side by side over the register file, and where the congestion map shows 92 to 100% use. The tapered pieces
were short jogs and stubs of 0.4 to 4 um, up to 116 um from the nets' own
pins. At the one place examined closely only other trunk wires and a
strap's via pads lay near the tapered jog. Global
route held back only 5% of met3 and 10% of met4, although each trunk there
takes double width and spacing on those layers.

2.2 Attempts
------------

The attempts are listed below with the trunk nets that the router tapered
at detailed route and the nets left after the ECO stage's reroute. The
attempts above the row with spare cells ran on the flow of ``aef5cad``,
before the spare cells were added.

=======================================================  =======  ========  ==========  ===============
Change                                                   Trunks   Tapered   After ECO   Setup at route
=======================================================  =======  ========  ==========  ===============
None (layout of ``aef5cad``)                             236      2         2, rule 2   +0.154 ns
Trunk cells moved 3 um clear of the met4 straps          236      4         \-          +0.127 ns
Same, with routability-driven global placement           236      4         \-          +0.127 ns
Trunks routed first by the router                        236      2         \-          +0.154 ns
Same, with wires free to leave the tracks                236      2         \-          +0.106 ns
Strap vias of one and of two cut columns                 211/222  3 / 2     \-          +0.220, +0.176
Placement density 0.32 in place of 0.40                  296      1         \-          -0.024 ns
ECO reroute under the full rule, tapered places closed   236      2         0           +0.153 ns
Spare cells added, adjustments 0.05 and 0.10             302      7         7, rule 2   +0.494 ns
Adjustments 0.25 and 0.30 on met3 and met4               302      4         1, rule 2   +0.464 ns
Adjustments 0.15 and 0.20 on met3 and met4               302      3         0           +0.484 ns
=======================================================  =======  ========  ==========  ===============

Moving the cells, changing the routing order or the strap vias moved the
tapers without removing them, and spreading all the logic cost setup. The
ECO reroute closes each tapered place with a met3 and met4 obstruction and
routes the net again under its own rule. It converged on the placement of
``aef5cad`` but not with the spare cells, where each round tapered other
trunks of the same trees.

2.3 Fix
-------

Global route now holds back 15% of met3 and 20% of met4, and the ECO stage
routes the tapered nets again under the trunk rule for up to three rounds,
keeping the obstructions of earlier rounds. The second rule remains only
for nets still tapered after that, which the trunk check then fails. In
this run the router tapered 3 nets, the first round left 1 and the second
none, so no net carries the second rule. Global route had 59 gcells over
the adjusted capacity and none short of tracks.

.. code-block:: text

   eco: 3 trunk nets with wire off the rule
   eco: trunk reroute 1 leaves 1 nets off the rule: clknet_0__00271_
   eco: trunk reroute 2 leaves 0 nets off the rule:
   PASS  clock_trunk  302 trunk nets (650 leaf nets), 5909 segments over 81935 um checked, 2736 stubs left out, 0 rules or segments off ...

3 Scan enable
=============

The shift constraints now leave ``scan_en`` free, with 40% of the 40 ns
test period as its budget against both clocks and ``test_mode`` at 1. The
sign-off's slack check times it with the shift and capture paths, and
``report-scan-enable`` gives the figures below. The tree reaches all 5,720
scan enable pins of the chains.

===============  ==========  =========  ==========  ===================================
Corner           Setup ns    Hold ns    Slew ns     Nets of the tree
===============  ==========  =========  ==========  ===================================
ss_100C_1v60     +16.579     +0.488     0.514       474
tt_025C_1v80     +20.042     +0.384     0.308       474
ff_n40C_1v95     +21.390     +0.254     0.230       474
===============  ==========  =========  ==========  ===================================

4 Spare cells
=============

The place stage puts 384 spare cells in 24 groups, with 72 tie cells, on a
grid over the centre column between the terrain SRAMs. The columns lie at
x 830 to 1348 um (groups from 830, 984, 1138 and 1293 um) and the rows at
y 261, 683, 1102, 1520, 1939 and 2361 um. Each group spans 50 to 56 um of
one or two rows. The gates and flops are FIXED, the tie cells PLACED. The
24 spare flops are on ``core_clk`` and on no chain.

5 Worst path
============

The worst setup path of the block at the slow corner is below. It runs from
``pix_ready`` at the south edge to the walker's beat counter in the north,
through the port's buffer, which repair made a delay cell of 1.23 ns, a
186 fF wire across the core and the counter's adder.

.. code-block:: text

   Startpoint: pix_ready (input port clocked by core_clk)
   Endpoint: u_walker.beat_row[9]$_DFFE_PP0P_
     8.6992 ^ input external delay        4.4 ns after the mean register arrival
     8.7282 ^ pix_ready (in)
     9.9532 ^ input7896/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    11.2400 ^ rebuffer3096/Y (sky130_fd_sc_hd__inv_12), 185.7 fF
    14.3337   data arrival time
     0.7041   slack (MET)

Registering the credit return beside the output packer would take this
path off the port. On a scratch copy of the RTL with ``beat_taken``
registered before the walker, the resident run gave 1.0000 cells a cycle
and a latency of 23 cycles, over the limit of 22, because the latency
figure is the credit loop itself. The change was not made, and the RTL
stays frozen at ``e080750``. The path has +0.704 ns in this layout, against
+0.163 ns in run 012, with the input at its full 4.4 ns budget.

6 Clock trees
=============

Run 011 read the core clock's 1.11 ns of skew at the slow corner as the
SRAMs' larger derate. That was wrong: a cell derate on an SRAM does not
move the arrival at its own clock pin. The timer's skew pairs the earliest
early arrival with the latest late one over all sinks. In run 011 those
were ``u_out.buffer[117]`` at 3.53 ns (early) and the clock pin ``clk0`` of
bank 3 at 4.64 ns (late). By the midpoint of early and late the two pins
are 0.42 ns apart, of which 0.32 ns is the spread of the registers and
0.23 ns the offset of that SRAM pin, and the rest, 0.69 ns, is the derate
between the early and late arrival along one path.

The report now gives the register skew on midpoints and each SRAM clock
pin's offset from the register mean. The figures of this run are below;
mode shift gives the same as func.

=========  ===============  =================  ==========  ===========  ===============
Clock      Corner           Latency (ns)       Timer skew  Register     SRAM offsets
                                                           skew         (ns)
=========  ===============  =================  ==========  ===========  ===============
core_clk   ss_100C_1v60     3.44 to 4.39       0.95        0.26         -0.14 to +0.05
core_clk   tt_025C_1v80     1.92 to 2.27       0.36        0.11         -0.08 to +0.05
core_clk   ff_n40C_1v95     1.29 to 1.53       0.24        0.09         -0.05 to +0.04
reg_clk    ss_100C_1v60     2.37 to 2.89       0.52        0.08         none
reg_clk    tt_025C_1v80     1.30 to 1.52       0.22        0.08         none
reg_clk    ff_n40C_1v95     0.87 to 1.02       0.16        0.06         none
=========  ===============  =================  ==========  ===========  ===============

The SRAM read paths have at least +1.53 ns at the slow corner in this
layout (bank 0 to ``u_resampler.window``), so balancing the SRAM clock
pins would gain no margin where the block is short, and the tree is left
as built.

7 Results
=========

The figures before and after are listed below.

====================================  ================  ================
Figure                                Run 012           Run 013
====================================  ================  ================
Setup, func ss_100C_1v60              +0.163 ns         +0.704 ns
Hold, ff_n40C_1v95                    +0.119 ns         +0.126 ns
Trunk nets on the full rule           234 of 236        302 of 302
Scan enable setup in shift, ss        not timed         +16.579 ns
Spare cells                           none              384 and 72 ties
Register skew core_clk, ss            not reported      0.26 ns
Timer skew core_clk, ss               1.11 ns           0.95 ns
Placed cells                          40,315            41,398
IR drop                               0.15%             0.16%
Power at tt_025C_1v80                 133.4 mW          135.2 mW
Mutants, full and control draw        26/30, 17/20      26/30, 18/20
====================================  ================  ================

8 Not run or open
=================

The spare-flop change to the placed-design check and the scan-shift tracer
came after this run, so this run's own checks did not all pass together.
The release run (run 014) is the full run with every check. The mutant
survivors are listed in ``doc/verification.rst``, and mutant 93 still
survives there. Timing, power and IR figures that involve the SRAMs are
estimates, because the SRAMs have typical views only.
