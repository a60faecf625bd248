.. ==========================================================================
.. 023_power_baseline.rst : power by unit, kind and corner, hold classes
.. ==========================================================================

=======================================
023 Power baseline of release 2.0
=======================================

1 Runs
======

The runs below read the release 2.0 build of commit ``5ee1ffd`` (run 022):
the sign-off folders of both grades, with their layout, parasitics and
workload activity, and the flow's hold-repair lists. The scripts are those
of commit ``148dd24``. Each session ran with 4 threads or fewer, and every
output went under ``build/``.

=====================================================================  =======  ==================================
Command                                                                Time     Verdict
=====================================================================  =======  ==================================
``make power POWER_RUNS="RUN/orw_engine RUN/orw_engine_90"``           6 min    PASS at both grades
``make power-ir`` with the same runs                                   5 min    PASS at both grades
``make power-ir POWER_IR=ss_100C_1v60`` with the same runs             3 min    drop reported, no limit
``make power-selftest``                                                 3 s     the three bad inputs fail
``make report-hold-cells``, 2.0 layout (run 021)                       40 s     PASS
``make report-hold-cells``, run 019 layout (build of run 020)          36 s     PASS
``make report-hold-cells-selftest``, 2.0 layout                         2 min    both bad inputs fail
=====================================================================  =======  ==================================

``RUN`` is the sign-off folder of the release build. The hold-cell runs set
``HOLD_SIGNOFF_OUT`` to the 90 MHz sign-off folder and ``FLOW_DIR`` to the
flow folder of each build. The power check holds the typical total of
Liberty power to the sign-off's figure less the 5 mW that the limits add for
each of the ten SRAMs.

.. code-block:: text

   PASS  power/tt_025C_1v80/total  84.319 mW against the sign-off's 134.319 - 50 = 84.319 mW (+0.0000 mW, at most 0.1)
   PASS  power/tt_025C_1v80/total  94.682 mW against the sign-off's 144.682 - 50 = 94.682 mW (+0.0000 mW, at most 0.1)
   PASS  ir/orw_engine/tt_025C_1v80  2.89 mV against the sign-off's 2.89 mV (+0.0 %, at most 10 %)
   PASS  ir/orw_engine_90/tt_025C_1v80  3.20 mV against the sign-off's 3.20 mV (+0.0 %, at most 10 %)

2 Method
========

Each instance's power is timed by OpenROAD's timer on the sign-off's
``final.odb``, with the cell library of the corner, the SRAM views that the
sign-off's power run read, the sign-off's parasitics of the corner, its port
loads and the workload's activity on every pin. Internal, switching and
leakage power are taken per instance, and the switching power of a net goes
to its driver.

The register clock pins are the internal power of each register with every
pin but its clock held at no transitions, duty kept. The rest of register
power, with the switching of its output net, is register data and outputs.
The clock tree is every buffer and inverter traced back from a register or
SRAM clock pin to a clock port, through the clock gates. The switching power
of the leaf nets, register clock pin capacitance included, is therefore
clock tree power. Each SRAM port is split the same way, with one port clock
held still at a time.

A cell whose name begins with a unit belongs to it: the registers, SRAMs,
clock gates and the SRAMs' tie cells. Every other cell goes to the units of
the named cells that its fanout reaches, in proportion to how many of each
unit it reaches, so a cell that feeds several units is split by that
count. A cell whose fanout reaches no named cell, such as an output port
buffer, goes by its fanin instead. Clock tree cells are split by the
registers and gates that they clock.

3 Power by unit and kind
========================

The power of each unit at tt_025C_1v80 in mode ``func`` at 80 MHz
(``orw_engine``) is listed below in mW, Liberty power alone. Register data
holds the register outputs. Spare and fill cells have no unit, and neither
have the six leaf buffers that clock spare flops alone.

============  =========  ========  ==========  =====  ======  =====  =====  ======  ======
Unit          Reg clock  Reg data  Clock tree  Gates   Logic   Hold  Spare    SRAM   Total
============  =========  ========  ==========  =====  ======  =====  =====  ======  ======
u_tiles           2.803     0.161       2.688      0   1.581  0.061      0  24.256  31.550
u_height          1.781     0.358       1.945  0.032   3.699  0.033      0   8.983  16.830
u_resampler       2.288     1.200       1.807      0  10.126  0.016      0       0  15.437
u_proj            2.167     0.607       2.059  0.046   3.580  0.028      0       0   8.487
u_pass            0.821     0.517       0.892      0   3.805  0.170      0       0   6.204
u_out             1.054     0.143       0.877      0   0.511  0.001      0       0   2.585
u_walker          0.824     0.082       0.732  0.006   0.182  0.000      0       0   1.826
u_regs            0.674     0.001       0.474  0.003   0.089  0.008      0       0   1.250
u_core_reset      0.008     0.000       0.010      0   0.000      0      0       0   0.017
u_reg_reset       0.002     0.000       0.002      0   0.000      0      0       0   0.004
No unit               0         0       0.052      0   0.002      0  0.074       0   0.128
Total            12.422     3.068      11.537  0.087  23.575  0.317  0.074  33.239  84.319
============  =========  ========  ==========  =====  ======  =====  =====  ======  ======

The same at 90 MHz (``orw_engine_90``) is listed below. The register file
``u_regs`` runs on ``reg_clk`` and keeps its power.

============  =========  ========  ==========  =====  ======  =====  =====  ======  ======
Unit          Reg clock  Reg data  Clock tree  Gates   Logic   Hold  Spare    SRAM   Total
============  =========  ========  ==========  =====  ======  =====  =====  ======  ======
u_tiles           3.153     0.181       3.024      0   1.778  0.069      0  27.276  35.481
u_height          2.003     0.402       2.187  0.036   4.160  0.037      0  10.101  18.925
u_resampler       2.574     1.349       2.033      0  11.388  0.018      0       0  17.361
u_proj            2.437     0.682       2.316  0.052   4.026  0.031      0       0   9.544
u_pass            0.923     0.582       1.003      0   4.282  0.191      0       0   6.982
u_out             1.185     0.161       0.986      0   0.575  0.001      0       0   2.908
u_walker          0.926     0.092       0.823  0.007   0.205  0.001      0       0   2.053
u_regs            0.677     0.001       0.478  0.003   0.091  0.009      0       0   1.259
u_core_reset      0.008     0.000       0.011      0   0.000      0      0       0   0.019
u_reg_reset       0.002     0.000       0.002      0   0.000      0      0       0   0.004
No unit               0         0       0.059      0   0.002      0  0.083       0   0.144
Total            13.890     3.451      12.922  0.097  26.506  0.357  0.083  37.377  94.682
============  =========  ========  ==========  =====  ======  =====  =====  ======  ======

The power of each kind at both grades is listed below in mW. The fill, tap
and antenna cells (400,631) draw under 1 nW together.

================================  ======  ========  =========  =======  =======  ========  =========  =======  =======
Kind                              Cells   80 MHz                                 90 MHz
--------------------------------  ------  -------------------------------------  -------------------------------------
\                                         Internal  Switching  Leakage    Total  Internal  Switching  Leakage    Total
================================  ======  ========  =========  =======  =======  ========  =========  =======  =======
Register clock pins                5,721    12.422      0.000    0.000   12.422    13.890      0.000    0.000   13.890
Register data and outputs          5,721     1.518      1.551    0.000    3.068     1.707      1.744    0.000    3.451
Clock tree buffers and inverters     870     4.449      7.088    0.000   11.537     4.984      7.938    0.000   12.922
Clock gates                           15     0.059      0.027    0.000    0.087     0.067      0.031    0.000    0.097
Combinational logic               34,513     5.357     18.218    0.000   23.575     6.023     20.483    0.000   26.506
Hold-repair cells                  1,206     0.238      0.078    0.000    0.317     0.268      0.088    0.000    0.357
Spare cells and ties                 456     0.074      0.000    0.000    0.074     0.083      0.000    0.000    0.083
SRAMs, Liberty                        10    32.873      0.254    0.112   33.239    36.980      0.286    0.112   37.377
Total                                       56.990     27.217    0.112   84.319    64.001     30.569    0.112   94.682
SRAM adder of the limits                                                 50.000                                 50.000
Sign-off power                                                          134.319                                144.682
================================  ======  ========  =========  =======  =======  ========  =========  =======  =======

The 24 spare flops are clocked and draw the spare power. The register
clock pins, the clock tree and the gates take 47% of the standard-cell power
at either grade (24.0 of 51.1 mW at 80 MHz, 26.9 of 57.3 mW at 90 MHz).

4 SRAM ports
============

The power of each SRAM by port clock is listed below in mW. The typical view
charges 9.389 pJ on each clock edge of a 1 KB bank and 13.808 pJ on each edge
of a 2 KB patch, whatever the chip select, and both ports are clocked on
every cycle. Other is the switching of the read data nets and the leakage.

============================  ======  ======  =====  ======  ======  =====
SRAM                          80 MHz                 90 MHz
----------------------------  ---------------------  ---------------------
\                               clk0    clk1  Other    clk0    clk1  Other
============================  ======  ======  =====  ======  ======  =====
``u_height.u_h0``              2.209   2.209  0.066   2.485   2.485  0.072
``u_height.u_h1``              2.209   2.209  0.080   2.485   2.485  0.088
``u_tiles.g_bank[0].u_bank``   1.502   1.502  0.027   1.690   1.690  0.029
``u_tiles.g_bank[1].u_bank``   1.502   1.502  0.025   1.690   1.690  0.027
``u_tiles.g_bank[2].u_bank``   1.502   1.502  0.030   1.690   1.690  0.033
``u_tiles.g_bank[3].u_bank``   1.502   1.502  0.027   1.690   1.690  0.029
``u_tiles.g_bank[4].u_bank``   1.502   1.502  0.029   1.690   1.690  0.031
``u_tiles.g_bank[5].u_bank``   1.502   1.502  0.027   1.690   1.690  0.029
``u_tiles.g_bank[6].u_bank``   1.502   1.502  0.028   1.690   1.690  0.030
``u_tiles.g_bank[7].u_bank``   1.502   1.502  0.027   1.690   1.690  0.029
Total                         16.437  16.437  0.366  18.490  18.490  0.397
============================  ======  ======  =====  ======  ======  =====

The port clocks alone are 32.9 mW at 80 MHz, 39% of the Liberty power, so
gating an idle port's clock is the largest saving that the views show.

5 Corners and IR drop
=====================

The figures of this section are the project's own, from this run. The
sign-off computes power at tt_025C_1v80 only. The same workload activity is
used at every corner. The kit has only a typical view (TT, 1.8 V, 25 C) of
both SRAM masters, so that view stands at every corner.

The power of each kind at each corner is listed below in mW.

================================  =======  =======  =======  =======  =======  =======
Kind                              80 MHz                     90 MHz
--------------------------------  -------------------------  -------------------------
\                                      tt       ss       ff       tt       ss       ff
================================  =======  =======  =======  =======  =======  =======
Register clock pins                12.422    9.548   14.395   13.890   10.674   16.097
Register data and outputs           3.068    2.571    3.439    3.451    2.879    3.868
Clock tree buffers and inverters   11.537    9.514   13.011   12.922   10.655   14.572
Clock gates                         0.087    0.069    0.107    0.097    0.077    0.121
Combinational logic                23.575   19.412   25.798   26.506   21.807   29.006
Hold-repair cells                   0.317    0.258    0.365    0.357    0.289    0.411
Spare cells and ties                0.074    0.058    0.086    0.083    0.065    0.097
SRAMs, Liberty                     33.239   33.242   33.236   37.377   37.381   37.374
Total, Liberty                     84.319   74.673   90.440   94.682   83.828  101.546
With the SRAM adder               134.319  124.673  140.440  144.682  133.828  151.546
================================  =======  =======  =======  =======  =======  =======

The static IR drop is solved by OpenROAD's power-grid analysis on the
sign-off's layout, fed at the pins that the flow puts on the ends of the
met5 straps on the west and east edges (190 on VPWR, 192 on VGND), which
are the sign-off's sources. Each instance draws its power at the corner,
each SRAM with its 5 mW adder, and the cuts take the flow's resistances. The
worst drop of VPWR and VGND is listed below against the 3% limit of each
rail. The highest power is at ff_n40C_1v95.

========================  ======  ===============  ===============  ============
Corner                    Supply           80 MHz           90 MHz  Sign-off, tt
========================  ======  ===============  ===============  ============
tt_025C_1v80              1.80 V  2.89 mV, 0.161%  3.20 mV, 0.178%  0.16%, 0.18%
ff_n40C_1v95, most power  1.95 V  2.91 mV, 0.149%  3.23 mV, 0.165%            \-
ss_100C_1v60              1.60 V  2.79 mV, 0.174%  3.07 mV, 0.192%            \-
========================  ======  ===============  ===============  ============

The typical figures equal the sign-off's, with the worst point at
``clkbuf_2_2_0_core_clk`` (1090.7, 1536.8) in the centre column at tt and
ff. The fast corner draws the most power but, at its higher supply, less
current than tt, so its drop barely rises and its share of the supply
falls. The slow corner draws the most current, but its standard cells draw
less (25.9 mA against 28.4 mA at tt and 80 MHz), and the SRAMs, whose current
rises, stand in the edge columns next to the fed strap ends. Its drop in mV
is the lowest, with the worst point at (1005.6, 1678.2) at 80 MHz, and its
share of the supply the highest (0.192% at 90 MHz).

6 Hold-repair cells by path class
=================================

Every cell named ``hold*`` in the routed netlist is given the class of the
paths that it delays. A cell whose fanout ends at a scan flop's SCD or SCE
pin is scan shift (no cell reaches an SCE pin), since scan paths carry no
hold check in mode ``func`` with ``scan_en`` held low, as the sign-off
constrains it. Otherwise a cell that reaches an output port, or whose
worst hold path in mode ``func`` starts at an input port, is port, and the
rest are functional, register to register or to an SRAM or clock gate. A
cell that serves several classes is counted once, under the first of scan
shift, port and functional that it serves; 71 cells in run 019 and 81 in
run 021 serve more than one. For a scan shift cell the launching flop is
traced back through buffers and hold cells, and the hop crosses leaves
where the two flops hang on different leaf nets of the clock tree.

The cells of the run 019 layout (the build of run 020) and of run 021 (the
2.0 build of run 022) are listed below by the stage whose hold-repair list
names them as added. A few cells are in none of the lists.

=============================  ===  ======  ===  ====  ===  ======  ===  ====
Class                          Run 019                 Run 021
-----------------------------  ----------------------  ----------------------
\                              cts  groute  eco  none  cts  groute  eco  none
=============================  ===  ======  ===  ====  ===  ======  ===  ====
Scan shift, hop across leaves   39     357    0     2   39     333  160     0
Scan shift, from scan_in         2       7    0     2    2       6    0     2
Port                           116     111    0     3  116     131   50     0
Functional                      72     215    0     2   72     189  106     0
Total                          229     690    0     9  229     659  316     2
=============================  ===  ======  ===  ====  ===  ======  ===  ====

In all, run 019 holds 928 such cells (409 scan shift, 230 port, 289
functional) and run 021 holds 1,206 (542, 297, 367). No scan hop between
flops on the same leaf net needed a cell in either run. The lines below are
from the report of run 019 (first line) and of run 021.

.. code-block:: text

   HOLD_CELLS func/ss_100C_1v60 added 879 (4166.5 um2) resized 66 (460.4 um2)
   HOLD_CELLS func/ss_100C_1v60 added 1163 (5298.8 um2) resized 70 (475.5 um2)
   HOLD_CLASS func/ss_100C_1v60 eco scan crossing 160
   HOLD_CLASS func/ss_100C_1v60 eco functional - 106
   HOLD_CLASS func/ss_100C_1v60 eco port - 50

The stages before the ECO account for none of the rise. Clock tree
synthesis repairs hold before it mirrors the trunk cells, and added the
same 229 cells in both runs. Global route, which repairs on the mirrored
tree, added 31 fewer cells in run 021 (24 fewer scan hops, 26 fewer
functional, 20 more port). The rise is the ECO stage's 316 cells, 160 of
them on scan hops across leaves. The ECO stage repairs only when the routed design fails setup, hold,
slew or capacitance. In run 019 the routed design entered it at +0.085 ns of
setup, and nothing was repaired. In run 021, after the mirrored trunk cells
and trunk repair, the only flow changes between the two runs, it entered at
-0.007 ns. Its hold repair then found no hold violation but padded 426
endpoints that met hold by a small margin, with 316 cells, as the ECO
stage's log records.

Run 019 had as many endpoints that close to hold, or more. A timer session
on each 90 MHz sign-off netlist and its ff_n40C_1v95 parasitics,
constrained as the flow constrains (mode ``func`` with ``scan_en`` free),
counted the endpoints whose hold slack was under 0.15 ns, listed below.
None was under 0.05 ns in either run.

===================================  =======  =======
Endpoints, hold slack 0.05-0.15 ns   Run 019  Run 021
===================================  =======  =======
Scan SCD pins                            147       74
Functional                               311      297
From an input port                         2        2
===================================  =======  =======

The ECO's padding took half of the close scan hops out of that band. Its
316 cells draw 0.046 mW at tt and 80 MHz, and the hold-cell check found
none of them on a path within 0.5 ns of the worst 90 MHz setup slack.

7 Not checked
=============

* The workload activity comes from the sign-off's simulation without cell
  delays, so glitch power is left out, and the same activity stands at
  every corner.
* The SRAM figures rest on the typical view at every corner and on the
  5 mW adder of the limits, so SRAM power at ss and ff and the drop that it
  causes are estimates.
* Register clock-pin power is the register's internal power with its other
  pins still, so power of the data pins that depends on the clock edge is
  in register data. The split by unit follows cell counts, not the activity
  of the paths.
* The IR drop is static. The grid takes the technology LEF's sheet
  resistance at every corner, with no change for temperature.
* The path class of a hold-repair cell comes from the netlist and the worst
  hold path in mode ``func`` at ss_100C_1v60, not from the slacks that the
  repair saw. The hold-slack bands were counted in a session outside the
  project's scripts, and the slack before the ECO of run 021 was not timed.
