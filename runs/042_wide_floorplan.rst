.. ==========================================================================
.. 042_wide_floorplan.rst : outline and floorplan of the wide-bank derivative
.. ==========================================================================

=========================================
042 Wide-bank floorplan
=========================================

1 Outline
=========

The wide-bank derivative was synthesized under the define
``ORW_WIDE_BANKS`` (``make OUTLINE=wide synth``). The first RTL (commit
``f6bb79e``) gave 335,395 um2 of standard cells, and the outline was
derived from it as the specification does (section 10.11.1). The RTL of
``0a3f231``, on which the layout below stands, gives 33,332 cells, 5,995
registers and 333,944 um2. At 46% and 1.2:1 it asks for 2097.6 x 2517.1
um, which the same 4,560 sites by 926 rows cover, so the outline was kept.
The sizes are listed below.

================================== ========================================
Quantity                           Value
================================== ========================================
Standard cells, synthesized        333,944 um2
Eight banks, 479.78 x 397.50 um    1,525,700 um2
Two terrain SRAMs, 683.10 x 416.54 569,077 um2
Core area at 46%                   5,279,829 um2
Core, width x height               2097.6 x 2518.7 um (4,560 sites, 926 rows)
Die                                2117.8 x 2540.5 um, 5,380,330 um2
================================== ========================================

The die is 2.2% under the limit of 5,500,000 um2. The placed-design check
(``make OUTLINE=wide check-placed``) passed all 29 items, with a starting
utilization of 46.0% and an aspect of 1.201.

2 Floorplan
===========

Each macro's connected pins were counted by edge on the placed database.
A bank's port-0 row has 42 (``din0``, ``wmask0``, ``clk0``, ``addr0[0]``
and four ``addr1`` pins), its port-1 row 34, its port-0 side 9 and its
port-1 side 4. H0 and H1 have 72 on the port-0 row and 35 on the port-1
row. The channels were sized from those counts against the busiest
channels of the 46% outline, which carry 1.25 wires a micron under H0 and
1.27 in the pass-through channel and route, and each meets the least
width of the design review (W12 to W14). The channels of the west column
are listed below.

=================== ====== ========== ================ =================== =======
Channel             Width  Pins       Wires a micron   46% outline         Least
                    (um)                               (um, pins)          (um)
=================== ====== ========== ================ =================== =======
North of H0         44.8   35         0.78             40.0, 35            \-
H0 to B0            94.1   114        1.21             66.5, 83            80.3
B0 to B1, read      64.8   68         0.59 leave       64.1, 31            64.1
B1 to B2, pass-     175.2  84 + 129   1.22             126.2, 31 + 129     153.8
through
B2 to B3, read      64.8   68         0.59 leave       64.1, 31            64.1
South of B3         68.7   42         0.61             \-                  47.3
=================== ====== ========== ================ =================== =======

In a read channel 64 of the 68 pins end in the byte select, so 38 wires
run along it (the 32 select outputs, two clock and two address pins and
the select lines). The read data that leaves the bank field is 128 bits,
against 256 at the SRAM outputs, and none of it crosses the pass-through
channel. The region of each read channel took 160 cells, the 64 held-word
registers of its two banks and 96 gates of the word and byte selects, and
after global placement the held words stood within their channel.

3 Variants
==========

Each variant below ran synthesis to global route at placement seeds 1, 2
and 3, at 4 threads, each seed in its own build folder, with the change
given against the row before it. The variants changed the sources in
copies of the worktree, and C, F and I were committed (``8538d7f``,
``dd151ba`` and ``62d77ac``). Overflow counts the gcell edges over the
adjusted capacity at the end of global route, none of them short of
tracks. Setup is the flow's worst slack at the slow corner at 11.111 ns
with the derived SRAM derates, and hold the worst at the fast corner, both
after repair on the global routes. Hold cells are those that the repairs
at clock-tree and global route added. Scan hold cells are those of them
whose fanout reaches a scan data or scan enable pin, counted on the
global-route DEF. Where a layout reached the ECO stage, ``make
report-hold-cells`` counted 114, 30 and 21 cells in its scan class against
111, 30 and 21 counted so. Wire length is that of global route.

The rows down to F stand on the netlist of ``f6bb79e``, and F to I on that
of ``0a3f231``'s RTL. Commit ``0a3f231`` also brought in the SRAM derates
of the sign-off (1.40 and 0.90 at ss_100C_1v60, 1.10 and 0.79 at
ff_n40C_1v95), which left seeds 2 and 3 of I as they were.

====  ======================================  ====  ========  ======  ======  =====  =====  =========  ======
      Variant                                 Seed  Overflow  Setup   Hold    Hold   Scan   Wire (mm)  Cells
                                                                (ns)    (ns)    cells  hold
====  ======================================  ====  ========  ======  ======  =====  =====  =========  ======
\-    Pairs, channels of section 2, port 0    1     3         +0.557  +0.110  682    \-     4,044      43,419
      inward, the pass-through channel        2     3         +0.455  +0.103  583    41     3,957      43,203
      open, routability target 0.75           3     0         +0.472  +0.076  632    60     3,997      44,272
A     Pass-through channel past the stages    1     0         +0.355  +0.097  800    80     4,068      43,230
      closed to placement                     2     1         +0.344  +0.086  1,391  97     4,038      43,985
                                              3     0         +0.280  +0.061  427    38     4,055      44,353
B     A at placement density 0.25             1     1         +0.269  +0.076  898    \-     \-         44,058
                                              2     0         +0.686  +0.086  711    \-     \-         45,434
                                              3     0         +0.336  +0.105  \-     \-     \-         43,338
C     A at routability target 0.65            1     0         +0.254  +0.122  1,541  111    4,176      46,146
                                              2     0         +0.402  +0.106  734    53     4,064      44,548
                                              3     0         +0.565  +0.103  612    51     4,148      44,879
D     C with scan hops costing 10 um a        1     1         +0.247  +0.085  1,517  63     4,200      47,200
      tree level apart                        2     0         +0.420  +0.101  730    45     4,063      44,083
                                              3     0         +0.495  +0.096  573    30     4,142      44,831
E     D at placement density 0.25             1     0         +0.423  +0.111  434    24     4,345      43,913
                                              2     0         +0.359  +0.108  436    30     4,284      43,528
                                              3     1         +0.153  +0.120  1,686  54     4,301      47,131
F     D at routability target 0.60            1     0         +0.289  +0.092  484    30     4,175      44,663
                                              2     0         +0.246  +0.101  421    28     4,107      42,489
                                              3     0         +0.268  +0.096  509    29     4,188      45,628
F     F on the netlist of ``0a3f231``         1     0         +0.404  +0.085  706    29     4,129      45,089
                                              2     0         +0.295  +0.083  323    24     4,057      42,799
H     F with port 1 inward (review W9)        1     0         +0.129  +0.102  765    31     4,079      43,350
                                              2     1         +0.308  +0.093  1,568  190    4,133      45,892
                                              3     0         +0.281  +0.087  312    32     4,040      42,872
I     H with scan hops costing 30 um a        1     0         +0.446  +0.111  786    30     4,087      43,759
      level                                   2     0         +0.203  +0.108  1,537  115    4,122      44,966
                                              3     0         +0.409  +0.089  296    14     4,047      42,985
I     I with the sign-off's SRAM derates      1     0         +0.417  +0.098  708    21     4,072      43,347
      (``0a3f231``)
====  ======================================  ====  ========  ======  ======  =====  =====  =========  ======

The first row's seed-1 build was overwritten before its scan cells were
counted, the build folders of B were removed for disk space before their
wire length and some hold counts were read, and F on the new netlist was
not run at seed 3, so those cells are empty.

4 Findings
==========

With the pass-through channel open, global placement put about 800 cells
besides the stages into the west channel, and the overflow of seeds 1 and
2 lay at the mouths of the pass-through channel, where the write rows of
B1 and B5 turn north into that logic. Closing the channel past the stages
(A) cleared the mouths at every seed, at 0.1 to 0.2 ns of setup. What was
left were single gcell edges, each one track over, in the north half of
the centre column, where the logic is densest (22.1% of the free area
against 11.2% in the south half on the kept layout). A lower target
density (B, E) moved the edge to another seed, while swelling cells from
65% of the tracks (C) and then 60% (F) left none at any seed.

The scan hold cells of C rose to 111 at seed 1, with 1,541 hold cells in
all, on a clock tree of 851 buffers against 549 at seed 2. Of the 114 in
the scan class of ``make report-hold-cells`` at that seed, 105 were on
hops between two leaves. The order by leaf keeps most hops on one leaf
(5,430 of 6,064), but where it crosses, it took the nearest group, whose
leaf can part from the other near the root of the tree, and the fast
corner's variation along the unshared levels then needs hold delay. Scan
hops that cost 10 um for each level apart (D) lowered the scan hold cells
at every seed (111, 53, 51 to 63, 45, 30), at no cost in hop length
(152,077 um against 153,284 um at seed 1). The total of hold cells
follows the clock tree of each seed and varied between seeds from about
300 to 1,700.

The design review asks every bank to face its port-1 address pins to the
lookup (W9). Turned so (H), the lookup-to-bank paths gained 0.15 ns at
seed 1 (``u_proj`` to ``u_tiles``, +0.675 to +0.821 ns), while the worst
path of that seed moved into the height interpolation (+0.129 ns), which
the banks' orientation does not touch. Seed 2 then had one gcell edge over and 190
scan hold cells on a clock tree of 4.85 to 5.06 ns. At 30 um a level (I)
seed 2 kept 115 and had no edge over, and seeds 1 and 3 kept 30 and 14.

5 Kept layout
=============

I is kept (commit ``62d77ac``), and its layout was built to the ECO and
antenna stages at seed 1 on the sources of ``0a3f231`` (``make
OUTLINE=wide THREADS=4 eco``). The routed layout and its congestion at
global route are in ``042/layout.png`` and ``042/congestion.png``. Its
figures are listed below, next to those of the 46% layout of release 3.1
(run 038).

==================================== ====================== ======================
Figure                               Wide, seed 1           46%, release 3.1
==================================== ====================== ======================
Gcell edges over at global route,    0, 0, 0                4 (seed 1)
seeds 1, 2, 3
Trunk nets off the rule out of       1 (1), 3 (5), 1 (2)    2 (2)
detailed route (pieces), seeds 1,
2, 3
Trunk nets off the rule after trunk  0 at each seed         0
repair
Cells named ``hold*``: all, scan     719: 21, 319, 379      702: 78, 183, 441
shift, port, functional
Worst setup at 90 MHz, ss_100C_1v60  +0.363 ns              +0.477 ns
Worst hold at ff_n40C_1v95           +0.065 ns              +0.096 ns
Wire length, detailed route          3,180 mm               3,106 mm
Standard cells, fill and taps aside  43,416                 44,662
Logic density of the centre column,  22.1%, 11.2%           22.1%, 10.0%
north and south halves
Static IR drop, 5 mW a macro         0.14% (2.6 mV)         0.16%
Power at 90 MHz (tt, workload)       114.2 mW               125.8 mW
==================================== ====================== ======================

The hold cells and their classes come from ``make OUTLINE=wide
report-hold-cells`` on the layout's own netlist and the flow's
extraction at ss_100C_1v60 (a folder that links them in place of a
sign-off run), and density from ``make OUTLINE=wide report-density`` on
the global-route DEF. The scan order kept 5,542 of 5,987 hops on one leaf.
The spare grid's columns stand at x 848, 997, 1,141 and 1,284 um and its
rows at y 552, 907, 1,357, 1,647, 1,932 and 2,235 um, where an even grid
over the same field would put them at x 830, 983, 1,135 and 1,288 um and
y 254 to 2,286 um in steps of 406 um. The 384 spare cells are 0.9% of the
cells.

6 Sign-off
==========

The kept layout was signed off at 90 MHz in full (``signoff run
signoff/orw_engine_wide_90.toml -j 3 --out build/so_wide_90``, sources of
``0a3f231``), with a peak of 18.75 GB. It gave SIGNOFF FAIL: 28 checks
passed, and ``mutants`` and ``record`` failed.

.. code-block:: text

   FAIL  mutants      3 of 4 items passed, 1761 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for orw_engine_wide_90: run once with --record, and commit it
   SIGNOFF FAIL orw_engine_wide_90 (not signed off): 28 passed; failed: mutants, record

The record check fails until the derivative's figures are recorded. The
mutants check fails on the benches, not on the layout. Its five survivors
of the full draw lie in the walker, the fill and the derivative's tile
manager (among them a ``word_held`` clear held by ``test_mode`` stuck at 1,
and ``u_tiles.reset_done`` left without a reset), and the control draw
passed with 90%.

Setup at ss_100C_1v60 is +0.363 ns at 90 MHz, from ``u_regs.shadow_q[8]``
to ``u_tiles.u_request.prefetch_valid``, and hold at ff_n40C_1v95 is
+0.065 ns, from the port ``reg_req`` to ``u_regs.ack_q``. DRC, LVS,
antennas, the router and every timing, electrical and layout check passed,
with 0.14% of static drop (2.6 mV) and 114.2 mW at the workload. The
project's checks on this layout passed: the placed design (29 items), the
read-pair and placed-design selftests, the trunk rule on the routed DEF
(262 trunk nets, least spacing 0.600 um on met3 and met4), clock slew at
every mode and corner (worst 0.353 ns), the clock tree and scan enable
reports, the hand-off views against this sign-off (256 items), the
hold-repair cells (no path within 0.5 ns of the worst setup passes one)
and scan shift through all eight chains on the routed netlist, with the
kit's model of the wide bank (commit ``493c876``).

A first full run on the layout of C at seed 1 (commit ``8538d7f``, before
the RTL, the SRAM derates and the sign-off files of ``0a3f231``) failed
``design`` (the 8 x 1024 bank's wrapper in the derivative's file list),
``sdc`` (SRAM derates that favoured a typical-only view by 12% and 18%),
``mutants`` (a kept module of the 8 x 1024 bank with no instance) and
``record``. The merged sources mend the first three.

7 Open
======

* Detailed route leaves 1 to 3 trunk nets off the rule at the three seeds,
  which trunk repair mends. The target of every trunk on the rule straight
  out of detailed route is not met.
* At seed 2 the hold repair put 115 cells on scan paths, on a clock tree
  of 4.85 to 5.06 ns. The kept layout (seed 1) has 21.
* The review's W10 asks for the byte select's control registers beside
  each pair and one buffer on each ``dout1`` pin. The RTL shares four
  control registers among the pairs, which the floorplan leaves to
  placement, and each ``dout1`` pin drives the word select and its held
  word register, so neither was done in the layout.
* The top edges of the SRAMs lie 1.0 um above a multiple of the 6.9 um
  gcell, as the flow sets it for every outline. A 0.8 um offset was not
  tried.
* Only the 90 MHz configuration was signed off. The 80 MHz configuration
  ``orw_engine_wide`` reads the same layout and was not run.
