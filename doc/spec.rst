.. ==========================================================================
.. spec.rst : orw_engine specification, datapath, pipeline and floorplan
.. ==========================================================================

=========================================
orw_engine specification
=========================================

1 Design
========

The engine produces one orthorectified pixel for each cell of a map grid.
For each cell it interpolates the terrain height bilinearly, projects the
map point into the descent image with the predicted pose and the pinhole
intrinsics, and filters the 4 x 4 image neighbourhood of the projected point
bicubically. The datapath runs on ``core_clk`` at 80 MHz. The register file
runs on ``reg_clk`` at 25 MHz, asynchronous to it. Ports, registers and
transfer rules are in ``doc/interface.rst``. This document fixes the
internal formats, which the reference model (``model/orw_model.py``)
computes bit for bit, and the pipeline, memories, clocks and floorplan.

The block is implemented flat as one level, ``orw_engine``.

2 Units
=======

The units are listed in data-flow order below.

=============== ===================== ==================================================================================
Instance        Module                Function
=============== ===================== ==================================================================================
``u_regs``      ``orw_regs``          Register file, holding set, start handshake, shadow registers, status
``u_walker``    ``orw_grid_walker``   Frame sequence, grid walk, pose accumulators, issue credits
``u_height``    ``orw_height_interp`` Terrain memories H0 and H1, bilinear height
``u_proj``      ``orw_projection``    Fold of the intrinsics, height products, reciprocal of depth, image coordinate
``u_tiles``     ``orw_tile_manager``  Tile slots, lookup, prefetch, requests, fill queues, bank arbiters, banks B0 to B7
``u_resampler`` ``orw_bicubic``       Window alignment, coefficient tables, 4 x 4 filter
``u_out``       ``orw_out_pack``      Beat packing and output buffer
``u_pass``      ``orw_passthrough``   The two pass-through stages
=============== ===================== ==================================================================================

Memories, clock gates and synchronizers sit behind the wrappers
``orw_sram_1024x8``, ``orw_sram_512x32``, ``orw_clock_gate``, ``orw_sync``
and ``orw_reset_sync``.

3 Pipeline
==========

The stages of one cell with no conflict are listed below. Cycle 1 is the
cycle in which the walker issues the cell.

====== ====== ==================================================================
Stage  Cycles Work
====== ====== ==================================================================
W      1      Issue the cell, terrain address and fractions to H0 and H1
H      3      Terrain data after the falling edge, captured; two lerp steps
P      2      Height products with the H pose column, sums give X, Y, Z
R      3      Normalize Z, seed, one Newton-Raphson step
D      2      X and Y times the reciprocal, integer and phase, validity, window
T      1      Tile lookup, bank grant, 16 bank addresses
B      1      Bank read, data after the falling edge, window registers
F      4      Horizontal taps, horizontal sums, vertical taps, vertical sum
O      1      Pixel into the beat register
====== ====== ==================================================================

A beat is complete when its fourth cell leaves O, three cycles after its
first. Stage T is the only stage that stalls. A cell waits there for a
missing tile or a lost bank grant, and stages W to D hold through one clock
gate each. Stages B to O never stall, because the walker issues a cell only
while the output buffer has room for every cell in flight.

Terrain data is valid for one cycle only. A terrain read is therefore issued
only in a cycle in which stage W advances, its data is captured in the cycle
it returns by a register that no stall holds, and a held stage H1 takes its
data from that register.

4 Memories
==========

4.1 Macros
----------

The ten macros are the kit's 1rw1r SRAMs. They register their inputs on the
rising edge and give read data after the falling edge.

=========== ===================================== ====================================
Instances   Macro                                 Use
=========== ===================================== ====================================
B0 to B7    ``sky130_sram_1kbyte_1rw1r_8x1024_8`` Image banks, 8 tiles of 32 x 32
H0, H1      ``sky130_sram_2kbyte_1rw1r_32x512_8`` Terrain patch, 64 x 32 posts
=========== ===================================== ====================================

In mode ``shift`` (``test_mode`` at 1) every chip select is held inactive.

4.2 Image banks
---------------

Pixel (x, y) of the tile in slot s, with x and y counted in the image, is
held in bank (x + 4y) mod 8 at word address {s[2:0], y mod 32, (x mod 32) / 8}.
A fill beat of eight pixels of one tile row writes one word into every bank.
A 4 x 4 window with its top-left pixel at (ox, oy) needs exactly two words of
every bank. Banks (ox + 4oy + t) mod 8, t = 0 to 3, hold window rows 0 and 2
at column t. The other four banks hold rows 1 and 3 at column
(b - ox - 4(oy + 1)) mod 8. Port 1 reads rows 0 and 1, and port 0 reads rows
2 and 3 (the warp's second read) or writes fill data.

4.3 Terrain memories
--------------------

H0 holds even post rows and H1 odd ones, two horizontally adjacent posts a
word, the even post in bits [15:0]. Post (x, y) is at word {y / 2 (4 bits),
x / 2 (5 bits)}. Terrain beat k writes word k of both memories through port 0
in one cycle. A 2 x 2 neighbourhood needs word (ui / 2) on port 1 and word
((ui + 1) / 2) on port 0 of each memory, at row vi / 2 of the memory that
holds row vi and row (vi + 1) / 2 of the other.

5 Datapath formats
==================

Every value below is a two's complement or unsigned integer. ``>>>`` is an
arithmetic shift right, which rounds towards minus infinity. A width given in
brackets is the width that the result is kept at, by dropping upper bits.

5.1 Grid walk and terrain position
----------------------------------

Cells are walked row by row, j = 0 to GRID_HEIGHT - 1 and i = 0 to
GRID_WIDTH - 1. The terrain position of cell (i, j) is

* u = U0 + i x DU [16 bits, Q8.8] and v = V0 + j x DV [16 bits, Q8.8],
* ui = min(u >> 8, 63), fu = u[7:0], or fu = 0 where u >> 8 exceeds 63,
* vi = min(v >> 8, 31), fv = v[7:0], or fv = 0 where v >> 8 exceeds 31,
* ui1 = min(ui + 1, 63) and vi1 = min(vi + 1, 31).

5.2 Folded pose
---------------

At the start of a frame each pose vector w (A, U, V and H, components
signed 24-bit) is folded with the intrinsics (unsigned Q12.4) as

* w'x = (FX x wx + CX x wz) >>> 4 [32 bits],
* w'y = (FY x wy + CY x wz) >>> 4 [32 bits],
* w'z = wz, sign-extended to 32 bits.

The walker keeps E = A' + i x U' + j x V' [32 bits per component] by
adding U' for each cell and V' for each row.

5.3 Height
----------

With p(x, y) the signed 16-bit post heights,

* a = p(ui, vi) x (256 - fu) + p(ui1, vi) x fu,
* b = p(ui, vi1) x (256 - fu) + p(ui1, vi1) x fu,
* h = (a x (256 - fv) + b x fv + 32768) >>> 16 [16 bits].

5.4 Projection
--------------

* X = EX + ((h x H'x) >>> 8) [32 bits], and Y and Z alike.
* The cell's depth is valid when Z > 0 and Z >= ZMIN.
* For a valid depth, k = floor(log2 Z) (0 to 30), and
  m = Z >> (k - 15) for k >= 15, else Z << (15 - k), so that m[15] = 1.
* idx = m[14:8]. The seed r0 = SEED[idx] = round(65536 / (257 + 2 x idx)),
  8 bits (255 down to 128). round(v) is floor(v + 0.5).
* e = 2^24 - m x r0 [24 bits], r = (r0 x e) >> 15 [17 bits].
* xq = (X x r) >>> (k + 8) and yq = (Y x r) >>> (k + 8), kept at full width
  (41 bits), in Q.8 image pixels.

For an invalid depth the cell is invalid and xq and yq are not used.

5.5 Window and validity
-----------------------

* x_int = xq >>> 8 and y_int = yq >>> 8, phase_x = xq[7 : 8 - PHASE_BITS]
  and phase_y likewise.
* The cell is valid when its depth is valid and -2 <= x_int <= IMAGE_WIDTH + 1
  and -2 <= y_int <= IMAGE_HEIGHT + 1.
* The window origin is ox = clamp(x_int - 1, 0, IMAGE_WIDTH - 4) and
  oy = clamp(y_int - 1, 0, IMAGE_HEIGHT - 4).
* Tap k (0 to 3) reads column clamp(x_int - 1 + k, 0, IMAGE_WIDTH - 1), which
  always lies in ox to ox + 3, and row clamp(y_int - 1 + k, 0, IMAGE_HEIGHT - 1)
  alike. So window pixels outside the image take the nearest edge pixel.
* The window's tiles are columns ox / 32 and (ox + 3) / 32 and rows oy / 32 and
  (oy + 3) / 32, at most four tiles.

5.6 Bicubic filter
------------------

The kernel is Catmull-Rom (a = -0.5). For phase t (0 to 2^PHASE_BITS - 1)
and tau = t / 2^PHASE_BITS the weights are

* c0 = (-tau^3 + 2 tau^2 - tau) / 2,
* c2 = (-3 tau^3 + 4 tau^2 + tau) / 2,
* c3 = (tau^3 - tau^2) / 2.

The coefficients are C0 = round(256 c0), C2 = round(256 c2), C3 = round(256 c3)
and C1 = 256 - C0 - C2 - C3, signed 10-bit. The table for each PHASE_BITS is
generated by ``model/gen_tables.py``.

With P[j][k] the tap pixels (row j, column k),

* S_j = sum over k of C_k(phase_x) x P[j][k], and H_j = (S_j + 8) >>> 4 [14 bits],
* V = sum over j of C_j(phase_y) x H_j,
* pixel = clamp((V + 2048) >>> 12, 0, 255) in release 1.0, and
  clamp((V + 2048) >>> 12, 1, 255) in release 1.1 (section 8.6).

An invalid cell gives pixel 0.

5.7 Phase precision
-------------------

PHASE_BITS is 7. The accepted range is 5 to 7, and it changes only the
coefficient tables and the filter's phase inputs, not the throughput. It was
set after the first synthesis to the value whose placed cell count comes
nearest the planned 38,000, as the table below gives (same flow and
settings for each, placement at the slow corner).

=========== ============ ============ ==========
PHASE_BITS  Synthesized  Placed       WNS (ns)
=========== ============ ============ ==========
5           29,721       36,079       +0.755
6           30,495       36,867       +0.827
7           30,876       37,102       +0.988
=========== ============ ============ ==========

6 Tile manager
==============

6.1 Slots
---------

Each of the eight slots holds a tag (parity, tile column, tile row), a state
(empty, requested, filling, resident) and the last grid row in which a cell
at T used it. A lookup hits only a resident slot whose tag equals the cell's
tile and the frame's parity.

6.2 Requests and fills
----------------------

A request names a slot, and the slot's state becomes requested. Requests
enter an order queue, and fill beats are written into the slot at its head
(or into the terrain memories for a terrain request). The slot turns to
filling with its first beat, and to resident once its last write has left
every bank's write queue. Each bank has a write queue of two entries, and
``fill_ready`` is 1 only while every queue has room.

6.3 Demand miss and eviction
----------------------------

When a valid cell at T misses, the manager requests each missing tile that
is neither requested nor filling. The victim slot is, in order of
preference, an empty slot, a stale resident slot, or any resident slot that
the cell at T does not use (the lowest index). A resident slot is stale when
no cell at T read it in the current or previous grid row, and its tile was
not marked by prefetch (below) in any grid row j with j + PF_ROWS at or
above the current row. A prefetched tile therefore survives until the
windows have had time to reach it. A demand request clears the mark. Eviction clears the tag at least one cycle before the
first write. The cell at T needs at most four slots, so a demand miss always
makes progress. One request is made per cycle at most, demand first.

6.4 Prefetch
------------

For each valid cell that leaves D in a grid row j below
GRID_HEIGHT - PF_ROWS, the manager looks up the tile that holds the point
(x_int + PF_DX, y_int + PF_DY). If that point lies inside the image and the
tile is neither resident, requested nor filling, the tile is requested into
an empty or a stale slot. Otherwise nothing is requested. Either way the
slot that holds, or is given, the tile is marked with the cell's grid row. A wrong prediction costs
only throughput, since a demand miss still fetches what a cell needs.

6.5 Frame start
---------------

At the start of a frame with KEEP_TILES at 0 the parity toggles. Every slot
whose tag carries the new parity is emptied, and a fill still owed to such a
slot is written nowhere (its beats are accepted and dropped). Writes of such
a fill that already sit in the bank write queues still reach the banks, but
lose their mark as the fill's last write, so that they can never turn the
emptied slot, or a later fill of the same slot, resident. A request of the
new parity that is held on ``treq`` or queued for a fill is dropped alike.
The walker waits for every fill to end before it starts a frame, so these
drops are reached only by the tile manager's own unit testbench.

6.6 Bank arbiter
----------------

Each bank's port 0 has a weighted round-robin arbiter between its fill
queue and the warp's second read, after "A Multimedia-Oriented ATM Switch
Cell Scheduling Algorithm and its Hardware Implementation" (sections 2.2
and 3, and the appendix). The two requesters carry thermometer priority
codes of two bits, 11 for the one that holds the highest code and 01 for the
other. A phase is 16 cycles, counted by a 4-bit counter c. The fill holds the
highest code in cycle c when bitreverse(c) < ARB_WEIGHT, which is the
appendix's toggle-tree order, and the warp holds it otherwise. The AND block
gives Q = OR of (R_i AND P_i) and the XOR block A_i = OR of (Q XOR P_i).
Equation (6) of the reference is 1 for a requester whose code differs from
the highest one, so the grant is G_i = R_i AND NOT A_i. A lone requester is
therefore always granted, and no request gives no grant. The requests and
codes are registers.

The warp requests a bank in every cycle in which a valid cell sits at T and
did not miss in the previous cycle. While the cell at T waits for a missing
tile the warp raises no request, and the fill gets every cycle. A cell
leaves T only in a cycle in which all eight banks grant the warp.

6.7 Protocol model
------------------

The slot protocol and the lookup pipeline are model-checked in Murphi
(``make model``) at 3 slots, 4 tiles, fills of 2 beats, write queues of 2
entries and every arbiter weight. The checks cover ownership (a lookup never
hits a slot under fill or of another frame), data (a hit reads its own tile),
order (fills land in request order) and deadlock (the cell at T can always
leave). The models showed three rules that the design keeps.

* A slot turns resident only when its last write has left the write queues.
  Marking it at the last accepted beat lets a new cell at T read stale data.
* The warp raises no request in the cycle after a miss. Without that rule an
  arbiter weight of 0 deadlocks, since the fill never gets the port.
* A frame start unmarks the queued last write of a dropped fill, as above.

The message model leaves out cycle timing, arbitration and core reset. The
pipeline model leaves out frames, parity, terrain, the row-based victim age
and the address arithmetic, and uses windows of two tiles.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks and their periods in each mode are listed below.

============ ======= ======= =======
Clock        func    shift   Source
============ ======= ======= =======
``core_clk`` 12.5 ns 40 ns   port
``reg_clk``  40 ns   40 ns   port
============ ======= ======= =======

The clocks are asynchronous. Configuration crosses to the core only at a
start, as a held holding set qualified by a four-phase handshake whose
request and acknowledge pass two-stage synchronizers. Status bits cross as
levels through two-stage synchronizers.

7.2 Resets
----------

Each reset is asserted asynchronously and released through ``orw_reset_sync``
(two stages) in its own domain. Minimum length and the behaviour of each
reset are in the interface document, section 7.

7.3 Modes and scan
------------------

Mode ``func`` has ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` has
``test_mode`` at 1, both clocks at 40 ns, clock gates open through their test
enable, reset synchronizers bypassed and SRAM chip selects inactive.
``scan_en`` is left free in that mode, with 40% of the test period as its
input budget against both clocks, so that its fanout to every scan flop is
timed with the shift and capture paths. There are eight
mux-D scan chains, chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``.
No chain crosses clocks, and no chain ends on a synchronizer's first stage.

7.4 Long-life grade
-------------------

The grade is applied in the constraints. The derates are listed below.

================ ========== ========== ==========================
Corner           Cells      Nets       SRAMs (typical view only)
================ ========== ========== ==========================
ss_100C_1v60     1.13/0.95  1.05/0.95  1.18/0.90
ff_n40C_1v95     1.05/0.95  1.05/0.95  1.10/0.90
================ ========== ========== ==========================

The late cell derate at the slow corner is 5% OCV plus 8% aging. The maximum
transition is 1.0 ns on data and 0.5 ns on clock paths. Clock trunk nets, from
each root up to the inputs of the last buffer level, are routed on met3 and
met4 at double width and spacing. Leaf nets use the default rule.

8 Floorplan
===========

8.1 Outline
-----------

Starting utilization is the synthesized standard-cell area plus the macro
area over the core area. The sizes that set the outline are listed below,
for the frozen RTL.

================================== ===============
Quantity                           Value
================================== ===============
Standard-cell area, synthesized    318,068 um2
Eight banks, 455.30 x 446.46 um    1,626,186 um2
Two terrain SRAMs, 683.10 x 416.54 568,929 um2
Core area at 46%                   5,464,259 um2
Core, width x height               2103.6 x 2597.6 um
Die                                2123.8 x 2619.4 um
================================== ===============

A core of 1.2:1 at that area would be 2134 x 2561 um. The west column
(H0 over four banks, with the channels of 8.2) needs 2597.6 um of height,
so the flow makes the core taller one row at a time at the same area, and
the ratio becomes 1.235. The die is 5.563 mm2, of which the macros take
39%.

8.2 Macros and channels
-----------------------

The banks stand in two columns, B0 to B3 on the west edge and B4 to B7 on
the east edge, north to south, each flush with the core edge so that no
short row is left without taps. H0 and H1 sit in the north-west and
north-east corners. Each macro is turned so that its port-0 pins face the
centre column. The channels are listed below.

============================== =========== ===================================
Channel                        Width (um)  Reason
============================== =========== ===================================
Between bank pairs             64.1        Pins on all four sides, about 60
Second to third bank           126.2       128-bit pass-through bus and pins
Terrain SRAM to first bank     66.5        Pins, top edge on the 6.9 um grid
Macro halo, no cells           4.0         Pin access
============================== =========== ===================================

The top edge of each SRAM lies 1.0 um above a multiple of the router's
6.9 um gcell, where the SRAM pin rows route. The centre column is 1,193 um
wide between the bank columns and 737 um between H0 and H1.

8.3 Pins
--------

The register, fill, tile-request and test ports and ``core_rst_n`` are on
the north edge, the output stream on the south edge, ``trk_in`` on the west
edge and ``trk_out`` on the east edge, both at the height of the widened
channel. The first pass-through stage is placed near the west pins and the
second near the east pins, so the crossing has a full cycle.

8.4 Power grid
--------------

The grid has met1 rails of 0.48 um, met4 straps of 1.6 um every 27.14 um
running north to south, and met5 straps of 1.6 um every 27.2 um running east
to west, which cross the macros to reach their met4 supply pins. VPWR and
VGND are brought out as pins at the met5 strap ends on the west and east
edges, where the chip grid joins. With 5 mW for each SRAM the static drop
from an edge to the centre is 0.16% (2.9 mV, run 013) against 3%.

8.5 Spare cells
---------------

A field of spare cells serves a metal-only change after tape-out. It holds
about 1% of the 37,089 placed cells of the frozen RTL, which is 371, rounded
up to 24 groups of 16 cells (384). The groups stand on a grid of four
columns by six rows over the centre column between the terrain SRAMs, kept
40 um inside its edges, and
each group takes the free sites nearest its grid point within 60 um. The
contents of a group are listed below.

=============================== ======= =====================================
Cell                            Count   Use
=============================== ======= =====================================
``nand2_2``                     4       Any gate, with inverters
``nor2_2``                      2
``inv_2``                       2
``and2_2``, ``or2_2``           1 each
``xor2_1``, ``mux2_2``          1 each  Comparators, selects
``a21oi_2``, ``o21ai_2``        1 each  Complex gates
``buf_4``                       1       Repeater for a longer wire
``sdfxtp_1``                    1       Scan flop, clocked by ``core_clk``
``conb_1``                      3       Tie cells of the group
=============================== ======= =====================================

Every spare input is tied low through the group's tie cells and every output
is left open. The flops' clock pins join ``core_clk`` before the tree is
built, so a later change can use them without touching the tree, and their
scan inputs are tied, so they belong to no chain. The spares are added in the
layout after synthesis and scan stitching and are held against optimization.
The gates and flops are fixed in place, and the tie cells are legalized
beside them. Each is named ``spare_GG_CELL_N``, with ``GG``
the group (00 to 23, row by row from the south-west) and ``N`` its place in
the group, so that an ECO script finds them by name.

8.6 Release 1.1 change
----------------------

Release 1.1 raises the pixel of a valid cell from 0 to 1 and reads ID as
0x4F525702 (interface, sections 3.2 and 5.3). It is a metal-only change of
the routed 1.0 database on the spare cells of section 8.5. The RTL, model and
testbench changes are held in ``eco/orw_engine_1_1.patch``, which make
applies to a copy of the sources. The copy is synthesized apart, so that
equivalence proves the changed layout against the changed RTL, and the 1.0
sources and database stay as they are.

The floor is applied where the packer takes the pixel, and not ahead of the
``f_pixel`` register. The register's inputs come from x1 gates with about
1 ns of setup slack at the slow corner, and a wire of 200 to 290 um to the
nearest spare group cost them 1.4 to 2.0 ns (``runs/015_eco1.rst``). The
packer's inputs have at least 6.9 ns. The cell's validity therefore follows
the pixel one stage in a spare flop, and bit 0 of the pixel that the packer
stores becomes

    f_pixel[0] | (f_ok & ~f_pixel[1] & ... & ~f_pixel[7]),

with ``f_ok`` the flop that holds ``stage_ok[4]``. The bits reach the
packer's 32 bit-0 registers through one buffer, whose input moves to the new
gate. The identifier changes bits 0 and 1 of the read data register on a read
of address 0x03. Bit 0 is cleared and bit 1 is set there, from the decode
of ``reg_addr[3:0] == 3`` and ``reg_addr[7:4] == 0`` and the read access term
that the 1.0 netlist already holds. The register's own inputs come from x0
gates, which exceed their capacitance and slew limits with a wire to a spare
group, so the gates join one level earlier, at the two read-word terms that
buffers drive (``net4558`` and ``net4559``, each loaded inverted on a read
access). The gates are listed below, with the group nearest each cone found
by query.

========================== ============================== ==================================================
Spare cell                 Output net                     Function
========================== ============================== ==================================================
``spare_09_sdfxtp_1_18``   ``u_resampler.f_ok``           ``f_ok``, from ``stage_ok[4]``
``spare_09_nor2_2_7``      ``eco1_pixel_low12``           ~(bit 1 | bit 2)
``spare_09_nor2_2_8``      ``eco1_pixel_low34``           ~(bit 3 | bit 4)
``spare_09_nand2_2_3``     ``eco1_pixel_any1234``         bit 1 | ... | bit 4
``spare_09_a21oi_2_15``    ``eco1_pixel_low56``           ~(bit 5 | bit 6), both A inputs on bit 5
``spare_09_inv_2_9``       ``eco1_pixel_bit7_n``          ~bit 7
``spare_09_nand2_2_4``     ``eco1_pixel_any567``          bit 5 | bit 6 | bit 7
``spare_09_or2_2_12``      ``eco1_pixel_any``             bit 1 | ... | bit 7
``spare_09_mux2_2_14``     ``eco1_pixel_bit0``            any ? bit 0 : ``f_ok``
``spare_21_and2_2_11``     ``eco1_id_address``            ``reg_addr == 0x03``
``spare_21_nand2_2_3``     ``eco1_id_read_n``             ~(read access to ID)
``spare_21_inv_2_9``       ``eco1_id_word0_n``            ~``net4558``
``spare_21_nand2_2_4``     ``eco1_id_word0``              ``net4558`` | (read access to ID), read data bit 0 low
``spare_21_mux2_2_14``     ``eco1_id_word1``              ``net4559`` & ~(read access to ID), read data bit 1 high
========================== ============================== ==================================================

The ``f_ok`` flop keeps its scan inputs tied, so it joins no chain, and its
clock pin has been on ``core_clk`` since the tree was built. The change
routes only the nets whose pins changed: one for each spare output (14), the
nets that gain a spare input or lose a moved pin (14), and the tie nets of
the two groups (6), which is 34. To keep every other wire, the router works
on a scratch copy of the design in which all other nets are special nets
with their wires as fixed special wiring, and the changed nets' wires are
spliced into the edited DEF. No cell is added, removed, moved or resized.

9 Timing
========

9.1 Budgets
-----------

The usable time of a core cycle at the slow corner is 12.5 ns less 0.4 ns of
uncertainty, less the derated clock-to-output and setup of the registers,
about 11.3 ns, of which the logic sees about 9.5 ns after the derate. The
paths of the plan are listed below. The worst path of the block, and so the
bound on every other, has +0.704 ns at sign-off (run 013,
``runs/013_closure.rst``).

======================================== =========== ========================
Path                                     Slack (ns)  Plan
======================================== =========== ========================
``pix_ready`` to the walker's counters   +0.704      Input at 4.4 ns, one
                                                     adder level
T record to SRAM address, lookup and     >= +0.704   One cycle, registered
grant                                                arbiter inputs
SRAM read data to window registers       >= +1.533   Half a cycle after the
                                                     falling edge
Multipliers in P, R, D and F             >= +0.704   One multiplier a stage
Pass-through, west to east stage         >= +0.704   Full cycle on met3
======================================== =========== ========================

9.2 Clock trees
---------------

Both trees are built for 0.20 ns at the clock pins and 0.30 ns inside the
tree, so the 0.5 ns limit holds at the slow corner with margin (0.327 ns
worst in run 013). Skew is bounded at 0.40 ns, because a tighter bound grew the tree to
4.4 ns of insertion delay and cost more setup than it saved. Trunk nets,
from each root up to the inputs of the last buffer level, carry a
non-default rule of 0.6 um width and double spacing on met3 and met4.
Clock buffers and gates keep two free sites on each side, so that trunks
reach their pins from met3. Global route holds back 15% of met3 and 20% of
met4, so that the router has room for the trunks where the trees of the
register file meet, and the ECO stage routes any trunk that the router
tapers again under the full rule. In run 013 the register-to-register skew
of ``core_clk`` is 0.26 ns at the slow corner and the SRAM clock pins lie
0.14 ns before to 0.05 ns after the register mean.

9.3 Exceptions
--------------

The sign-off of run 014 counts 16,888 excepted endpoints of 34,860 timed, at
ss_100C_1v60 over both modes, each ``set_max_delay`` and its
``set_false_path -hold`` once apiece. Mode ``func`` gives 1,048 and mode
``shift`` 15,840, nearly all through the four crossing exceptions of
``orw_engine_common.sdc``, which bound every path from one clock to the other
by the period of the capturing clock. They are right for the real crossings,
the 513 paths from ``reg_clk`` and the 5 from ``core_clk`` that end in
``u_regs``, and the reset bounds are right for the 1,132 and 551 flops that
the raw resets reach when ``test_mode`` bypasses the synchronizers.

In ``shift``, ``scan_en`` has a budget against both clocks, so each of the
5,720 scan enable pins is also reached from the other clock, and the
crossing exceptions take that launch too (11,440 of the count). Every pin
keeps a setup and hold check against its own clock (+18.356 ns and +0.540 ns
on ``core_clk``, +20.566 ns and +0.488 ns on ``reg_clk``, at ss_100C_1v60),
but the other-clock launches rest on the 40 ns bound alone, with no clock
latency and no hold check. In the layout flow, where ``scan_en`` is free on
``core_clk`` alone, the 1,071 scan enable pins of chain 7 rest on the
12.5 ns bound, and only the sign-off's ``shift`` mode checks their hold. The
constraints belong to the frozen 1.0 layout and are not changed by release
1.1. A later base-layer release will budget ``scan_en`` once, against
``core_clk``, start the crossing exceptions from each clock's registers
(``-from [all_registers -clock reg_clk]``) so that no port launch is caught,
and bound the flow's free ``scan_en`` into ``reg_clk`` by an exception of its
own. A timer session on the layout of run 014 with such constraints, at
ss_100C_1v60 only, timed every scan enable pin against a clock (setup at
least +18.356 ns, hold at least +0.540 ns). The sign-off was not run on them,
so the count of 5,448 that they should leave is expected, not measured. They
rest on the tester moving ``scan_en`` with ``core_clk``.
