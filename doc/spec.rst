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
bicubically. The datapath runs on ``core_clk`` at 80 MHz, the long-life grade
of the specification, and one layout also serves a 90 MHz grade. The
register file runs on ``reg_clk`` at 25 MHz, asynchronous to it. Ports, registers and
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

Each port has its own clock gate in the wrapper (``u_port0_gate`` and
``u_port1_gate``), open in test mode. A port's clock runs only in a cycle
in which the port writes or reads a word other than the one it read last.
Read data is valid for one cycle only, so a read that is left out takes its
word from a register loaded when the earlier read returned. Sections 4.2 and
4.3 give the rule of each memory, and the power document gives the
savings.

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

A bank port stops its clock for a warp read when its last read had the same
window tiles, crossing flags and bank row and column sums, with no slot-table
change and no write to the bank since. The word then comes from the port's
8-bit word register.

4.3 Terrain memories
--------------------

H0 holds even post rows and H1 odd ones, two horizontally adjacent posts a
word, the even post in bits [15:0]. Post (x, y) is at word {y / 2 (4 bits),
x / 2 (5 bits)}. Terrain beat k writes word k of both memories through port 0
in one cycle. A 2 x 2 neighbourhood needs word ui / 2 on port 1 and word
ui1 / 2 on port 0 of each memory, at row vi / 2 of the memory that holds
row vi and row vi1 / 2 of the other, with ui1 and vi1 clamped as in 5.1.

The four terrain ports stop their clocks for a cell at the post position
(ui, vi) of the read that returns in the same cycle, or of the posts in the
capture register, which loads only when a read returns. Terrain writes and
test mode clear the held position.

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
* pixel = clamp((V + 2048) >>> 12, 1, 255).

An invalid cell gives pixel 0, so 0 marks exactly the invalid cells. Release
1.0 clamped a valid cell to 0 to 255.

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
is neither requested nor filling. The victim slot is the lowest-index slot
of the first class that has one, in the order below.

1. Empty slots.
2. Stale resident slots. A resident slot is stale when no cell at T read it
   in the current or previous grid row, and its tile was not marked by
   prefetch (below) in any grid row j with j + PF_ROWS at or above the
   current row.
3. Resident slots that no cell at T read in the current or previous grid
   row, marked or not.
4. Any resident slot that the cell at T does not use.

A prefetch request takes only the first two classes, so a prefetched tile
survives until the windows have had time to reach it, unless a demand miss
finds no empty or stale slot. A demand miss takes a prefetched tile before
a tile that the current row reads, since a row whose windows read many
tiles would otherwise evict one that it reads again. A demand request
clears the mark. Eviction clears the tag at least one cycle before the
first write. The cell at T needs at most four slots, so a demand miss always
makes progress. One request is made per cycle at most, demand first.

6.4 Prefetch
------------

For each valid cell that leaves D in a grid row j with j + PF_ROWS at most
GRID_HEIGHT, the manager takes the point (x_int + PF_DX, y_int + PF_DY). If
that point lies inside the image, the prefetch region is the window that a
cell at the point would read, clamped at the image edges as a cell's window
is. In the first grid row (j = 0) the region stretches from the cell's own
window to that one, because no earlier row has looked at the rows between.
The region's tiles are those at its four corners, so at most two tile
columns and two tile rows, which cover the whole region while PF_DX and
PF_DY stay within 28 pixels.

Each region tile that is neither resident, requested nor filling is
requested into the lowest-index empty slot, or else the lowest-index stale
slot, the first missing corner in the order top left, top right, bottom
left, bottom right. One cell names one tile, and the next cells of the row,
whose regions are mostly the same, name the rest. Every slot that holds, or
is given, a tile of the window at the point is marked with the cell's grid
row. The other tiles of a first-row region are not marked, so that they
do not hold a slot for PF_ROWS rows after the windows have left them. Such
a tile can be taken as a stale slot before its first read, and a wrong
prediction likewise costs only throughput, since a demand miss still
fetches what a cell needs.

The point lies about 24 pixels ahead, and PF_ROWS rows move the windows by
at least that distance. Row GRID_HEIGHT - PF_ROWS is the last to look
ahead, and its region reaches past the windows of the last row. The region
of a cell is found two cycles after the cell reaches T, so a demand miss of
the cell itself is requested first.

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

The two clocks and their periods in each mode and grade are listed below.
The layout is built at the 90 MHz period and signed off at both.

============ =============== =============== ======= =======
Clock        func, 80 MHz    func, 90 MHz    shift   Source
============ =============== =============== ======= =======
``core_clk`` 12.5 ns         11.111 ns       40 ns   port
``reg_clk``  40 ns           40 ns           40 ns   port
============ =============== =============== ======= =======

The constraints take the core period from ``CORE_PERIOD`` and default to
12.5 ns. Every port budget stays in nanoseconds at both grades, so the
90 MHz grade takes its 1.389 ns from the logic inside the block.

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
input budget against ``core_clk`` alone, so that its fanout to every scan
flop is timed with the shift and capture paths. Its pins on chain 7 are timed
from that launch into ``reg_clk``, which in ``shift`` runs at the same 40 ns
from the tester. There are eight
mux-D scan chains, chains 0 to 6 on ``core_clk`` and chain 7 on ``reg_clk``.
No chain crosses clocks, and no chain ends on a synchronizer's first stage.
A core reset must follow scan test before function resumes, because a scan
leaves arbitrary values in every pipeline register, the valid bits and the
SRAM word registers and flags included.

7.4 Long-life grade
-------------------

The grade is applied in the constraints. The derates are listed below.

================ ========== ========== ==========
Corner           Cells      Nets       SRAMs
================ ========== ========== ==========
ss_100C_1v60     1.13/0.95  1.05/0.95  1.40/0.90
ff_n40C_1v95     1.05/0.95  1.05/0.95  1.10/0.79
================ ========== ========== ==========

The late cell derate at the slow corner is 5% OCV plus 8% aging. The kit's
image and terrain SRAMs have a typical view only (tt, 1.8 V, 25 C). Their
derates scale that view to each corner by the factors of the older 32 x 256
macro from the same compiler (``sram_1rw1r_32_256_8_sky130``), whose views
cover process, voltage and temperature one at a time. The clock-to-output
delays of those views at the middle of their tables are listed below, with
their ratio to the typical view.

==================== ========== ========
View                 Delay      Ratio
==================== ========== ========
tt, 1.8 V, 25 C      0.478 ns   1.000
ss, 1.8 V, 25 C      0.526 ns   1.100
ff, 1.8 V, 25 C      0.430 ns   0.900
tt, 1.7 V, 25 C      0.506 ns   1.060
tt, 1.9 V, 25 C      0.453 ns   0.949
tt, 1.8 V, 0 C       0.366 ns   0.766
tt, 1.8 V, 100 C     6.302 ns   13.2
==================== ========== ========

A quadratic through the three voltages gives 1.129 at 1.60 V, which lies
below the 1.7 V view and is therefore extrapolated, and 0.927 at 1.95 V.
The slow corner is then 1.10 x 1.13 = 1.24 of typical, and the fast
corner 0.90 x 0.927 = 0.83. The cells' OCV and aging come on top, which
gives 1.24 x 1.13 = 1.40 late at the slow corner and 0.83 x 0.95 = 0.79
early at the fast one. The same factors would give 1.24 x 0.95 = 1.18
early at the slow corner and 0.83 x 1.05 = 0.88 late at the fast one, but
sign-off holds a typical-only view to at least 10% each way about typical
at every corner, so those two stay at 0.90 and 1.10, which is the more
pessimistic value. The setup and hold constraints of the SRAM pins are equal in all
seven views, so they are not derated.

The two temperature views are not used. The 100 C view is 13 times slower
than the 25 C view, and the 0 C view a quarter faster, while the kit's
cells change by 3% or less between -40 C and 100 C at every corner (a
``dfxtp_1`` is 1.2% slower at 100 C than at 25 C at tt, 1.8 V). The
derates therefore take temperature as neutral, within the 5% OCV. Note
that the macro's process and voltage factors are much smaller than the
cells' own, whose ss_100C_1v60 library is about twice as slow as
tt_025C_1v80. The SRAM timing figures remain estimates until the kit has
corner views of its macros.

The 46% and compact layouts of release 3.1 were placed and routed with the
earlier SRAM derates of 1.18/0.90 at the slow corner and 1.10/0.90 at the
fast one. Their stages up to the finished layout keep that table, so that
they rebuild into the same routed database, and their ECO stage repairs
them against the derived derates, which sign-off applies in every
configuration.

The maximum transition is 1.0 ns on data and 0.5 ns on clock paths. Clock trunk nets, from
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
so the core was made taller one row at a time at the same area, and the
ratio became 1.235. The die is 5.563 mm2, of which the macros take 39%.

The outline was fixed at RTL freeze with the netlist of release 1.0, and
release 2.0 keeps it. The flow now places the core at exactly that size, and
the starting utilization follows from the netlist of each synthesis. The
placed-design check holds it within two points of 46%, from 209,000 to
427,600 um2 of synthesized cells.

8.2 Macros and channels
-----------------------

The banks stand in two columns, B0 to B3 on the west edge and B4 to B7 on
the east edge, north to south, each 20 um inside the core edge, where the
rows beside them are wide enough for taps. H0 and H1 sit in the north-west and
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
6.9 um gcell, where the SRAM pin rows route. The centre column is 1,152.4
um wide between the bank columns and 696.9 um between H0 and H1.

Release 3.1 keeps these macro places. Every channel has routed since
release 1.0, and the gcells over capacity of release 2.1 lay in the centre
column, where the logic stood, not in the channels.

8.3 Pins
--------

The register, fill, tile-request and test ports and ``core_rst_n`` are on
the north edge, the output stream on the south edge, ``trk_in`` on the west
edge and ``trk_out`` on the east edge, both at the height of the widened
channel. The first pass-through stage is placed near the west pins and the
second near the east pins, so the crossing has a full cycle.

Every pin is placed from a pin plan, a file of one line for each port that
gives its edge, layer and rectangle. ``scripts/pin_plan.py`` writes it from
the outline's macro field (``make pin-plan``), with the spacing and keep-out
that ``flow/outlines.tcl`` gives the outline, and the floorplan applies it.
The pin placer is not run, so no pin moves when the netlist changes, and the
placed-design check fails on any pin that is not at its planned place.
Every bus is in bit order, bit 0 to the west on the north and south edges
and to the south on the west and east edges. The plan of the 46% outline is
listed below, with the span of the pin centres.

=========================== ====== ===== ======================== =====================
Group                       Edge   Layer Span (um)                Pitch
=========================== ====== ===== ======================== =====================
Fill, clock and reset,      North  met2  x 791.4 to 1332.4        2.76 um (every sixth
test and scan, register,                                          track), in that order
tile request (197 pins)
Output stream (34 pins)     South  met2  x 1016.4 to 1107.5       2.76 um
``trk_in`` (129 pins)       West   met3  y 1021.0 to 1108.1       0.68 um (every track)
``trk_out`` (129 pins)      East   met3  y 1021.0 to 1108.1       0.68 um
=========================== ====== ===== ======================== =====================

The north row is centred between H0 and H1, with 77.9 um left beside each
for the wires of the terrain SRAMs' port-1 pin rows on their top edges. Its
pins take every sixth track (2.5 pins a 6.9 um gcell), as dense as the 528
um row of release 2.1 and less dense than the compact outline's every
fourth, because the logic under it was the densest of release 2.1. The fill pins lie over the
fill queue's data registers, which a region holds within 100 um of them,
and the register and tile-request pins over the register file and the
tile-request logic that they feed. The output pins lie over the packer's
band (8.6). Each pass-through bit has its west and east pin at one height,
inside the pass-through channel (y 1001.5 to 1127.7 um), so the chip's
feature-tracker bus crosses the block without a jog.

Release 3.1 moved every pin of the 46% outline against release 3.0, whose
plan held each pin where the pin placer of release 2.1 had put it. That plan
had no bus in bit order and aligned 58 of the 128 pass-through bits. The
integration datasheet gives the new pin table.

8.4 Power grid
--------------

The grid has met1 rails of 0.48 um, met4 straps of 1.6 um every 27.14 um
running north to south, and met5 straps of 1.6 um every 27.2 um running east
to west, which cross the macros to reach their met4 supply pins. VPWR and
VGND are brought out as pins at the met5 strap ends on the west and east
edges, where the chip grid joins. With 5 mW for each SRAM the static drop
from an edge to the centre is 0.16% at 80 MHz and 0.18% at 90 MHz (2.9 and
3.2 mV, run 026) against 3%.

8.5 Spare cells
---------------

A field of spare cells serves a metal-only change after tape-out. It holds
about 1% of the 37,089 placed cells of the frozen RTL, which is 371, rounded
up to 24 groups of 16 cells (384). The groups stand on a grid of four columns by six rows over the centre
column between the terrain SRAMs, kept 40 um inside its edges. Two grid
points move to where a late change is most likely and a weak spare driver
reaches least: the one nearest the output packer to the centre of the
packer's cells, and the one nearest the register file's read data registers
to the centre of those registers, both as global placement leaves them.
The read data registers are on ``reg_clk``, so the flop of that group joins
``reg_clk`` and every other spare flop ``core_clk``. Each group takes the free
sites nearest its point within 60 um. The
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

8.6 Placement of the units
--------------------------

The units lie along the data flow from the north pins to the south pins. The
register file, fill queues, walker and tile-request logic stand under the
north pins, the projection and the tile manager below them between the north
bank pairs, and the resampler in the middle of the centre column, level with
the pass-through channel, where the farthest bank data pins lie about 1,900
um away along the routes. The height interpolation stands near H0 and H1,
and the last filter stages reach south to the output packer.

The packer is held by an exclusive region, a band 150 um deep above the
south edge across the centre column (1,152 x 150 um). Its 268 cells take
about 9,800 um2, so the band is mostly free, and it keeps the packer's
output registers within reach of the south pins for their 4.4 ns budget. The
rest of the centre column, 1,152 um wide from the band to the north edge,
with H0 and H1 narrowing it to 696.9 um at the top, is open to global
placement. Global placement is routability-driven. It estimates the routes
as it spreads and swells the cells of any area whose routes would use more
than 75% of the tracks, and it aims at a density of 0.30, which spreads the
logic over the column (0.40 left its south third empty). Soft blockages keep
it out of two kinds of strip that carry wires. One runs under each terrain
SRAM between it and the bank below, over the SRAM's full width, where the
terrain pin rows meet the fill and register logic. The other is a lane 88 um
tall across the column at the height of the pass-through pins, where the bus
takes every met3 track (run 037). The regions serve global placement only
and are removed before detailed placement. The pass-through stages are held
within 200 um of their pins in the pass-through channel. The 128 data
registers of the fill queues take ``fill_data`` straight from the port, and
a region holds them within 100 um of the fill pins. Left to placement, they
stood 600 um from the pins, where the input path had under 0.8 ns of setup
at 90 MHz and still took hold delay (run 019).

Release 2.1 held the packer in a region from the south edge up to the pass-
through channel, about 1,020 um. It kept every other cell out of the south
half of the centre column, so the logic packed the north half, much of it at
92 to 100% of the adjusted gcell capacity, with 19 gcells over at global
route (run 026). Two further regions were tried and dropped in release 2.0
(run 018). One held the register file between H0 and H1 under the north
pins, with a site of padding each side, and raised the gcells over capacity
to over 4,000, all in that band. One held the resampler's registers south of
the pass-through channel, where they gathered on the region's north edge
while the logic they drive stayed north.

Before the clock trees are built, each clock gate that clocks only registers
is moved to the centre of its registers, because the tree builder builds a
clock's upper levels beside its gate. With the register clock's gate left at
the edge of its registers, 25 tree cells crowded into 40 x 30 um and their
trunks left the rule (run 037). The compact outline keeps its gates where
placement puts them.

Scan chains are stitched by location after global placement and ordered
again once the clock trees are built, so that each hop from one scan flop to
the next stays on one leaf of the tree wherever the chain allows, because
hops between leaves are where shift mode needs hold repair. Both outlines
order their chains this way from release 3.1. The 46% layout of release 2.1
kept the stitched order, with 821 hold-repair cells in scan shift.

8.7 Compact outline
-------------------

The compact derivative carries the same netlist, ports, pin sides, clocks
and limits as the 46% outline on a die at least 20% smaller, at most
4,450,000 um2, and taller than wide between 1.1:1 and 1.3:1. Its layout
comes from the same stage scripts, and the settings that differ between the
two outlines are kept together in ``flow/outlines.tcl``.

A column of one terrain SRAM over four banks, as in the 46% outline, is
2,202.4 um of macros. Within the ratio limit of 1.3 the area limit leaves
at most 2,405 um of die height, so the channels of that column would share
about 180 um. Tried first (run 029), that gave 15.8 um between banks,
where the pin rows of two banks, the strap vias on every rail and the nets
between the edge channel and the centre needed twice the tracks, and global
route stopped with 45 gcell edges short of tracks. The terrain SRAMs
therefore leave the columns. The banks stand in columns of four with the
channels of the 46% outline, and H0 and H1 stand in the centre column. The
outline that results is listed below.

================================== =======================================
Quantity                           Value
================================== =======================================
Core, width x height               1972.9 x 2208.6 um (4,289 sites, 812 rows)
Die                                1993.2 x 2230.4 um
Die area                           4,445,589 um2, 20.1% below 5,563,049
Aspect, height over width          1.119 (core 1.119)
Starting utilization               58.2% (340,040 um2 of cells, release 2.1)
Centre column between the banks    1,021.8 um (1,152.4 um in the 46% outline)
Corridors beside H0 and H1         169.4 um each
================================== =======================================

The die is as wide as the ratio limit allows, because every um of width
widens the two corridors beside the terrain SRAMs, which carry their pin
rows.

8.7.1 Macros and channels
~~~~~~~~~~~~~~~~~~~~~~~~~

B0 to B3 stand on the west edge and B4 to B7 on the east edge, north to
south, 20 um inside the core edge, with the west column mirrored so that
every port-0 side faces the centre, as in the 46% outline. H1 stands on a
153 um band above the south edge in the middle of the centre column, and H0
above it. H0 is turned upside down (FS), so that its port-0 pin row, which
carries 70 of its pins, faces the logic to the north. H1 is mirrored (FN),
so that its port-0 side pins face the east corridor while those of H0 face
the west one.

Each SRAM brings its data and low address pins out on met4 along its bottom
edge (port 0) and its top edge (port 1), and its other address, select and
clock pins out on met3 along its sides. The channels are listed below,
with the pins that each must take into the centre column or a corridor.
The counts are taken from the LEFs, and the widths of the bank channels
are those of the 46% outline, whose channels hold cells (drivers of the
SRAM inputs, port clock gates and repeaters) and route clean.

=================== ====== ====================================================== =====
Channel             Width  Pins that it takes                                     Pins
                    (um)
=================== ====== ====================================================== =====
North of B0, B4     45.0   Port 1 of the bank (8 data, 3 address)                 11
B0 to B1, B4 to B5  126.2  Port 0 of the upper bank (20), port 1 of the lower     31
                           bank (11), and the pass-through bus (129)              + 129
B1 to B2, B5 to B6  64.1   Port 0 of the upper bank, port 1 of the lower bank     31
B2 to B3, B6 to B7  64.1   As above                                               31
South of B3, B7     123.3  Port 0 of the bank                                     20
Edge channels       20.0   Port-1 side pins of the banks (address, select,        9 a
                           clock), to the channels above and below                bank
H0 to H1            66.5   Port 1 of H0 and of H1 (32 data, 2 address, clock)     70
South of H1         153.2  Port 0 of H1 (64 data, 2 address, 4 mask) and 2        72
                           port-1 address pins, the packer and output pins
Corridors           169.4  Side pins of H0 and H1, and the pins of the two rows   about
                           above, north to the logic                              170
=================== ====== ====================================================== =====

The pass-through channel lies between the first and second bank, 538 um
above the top of H0. Between the second and third bank its mouths met the
corridors' mouths, and global route left 900 gcells over the adjusted
capacity there (run 031). Soft blockages keep global placement out of the
bank channels, the strips north and south of each column and the edge
channels, as in the 46% outline.

The corridors and the part of the pass-through channel between each bank
column and its stage region are closed by macros on three sides. Left
open, they take about 51,000 um2 of logic from global placement at every
seed, and which
unit it puts there follows from the seed. At placement seeds 1 and 3 the
height interpolation takes the east corridor beside H0, next to the terrain
pins, and global route leaves 87 and 105 gcells over the adjusted capacity.
At seed 2 it stands north of H0, and the projection takes that corridor and
the east end of the pass-through channel. Its nets must then leave through
the corridor's mouth, and global route leaves 998 (run 036). Soft blockages
over these pockets, with three sites of padding for the tree cells and
clock gates, leave 19, 30 and 7 at the three seeds, so the layout keeps
them (run 041). The north centre column then packs more densely, and
trunk ends there are drawn 0.55 um apart at some seeds, which trunk repair
mends, counting the spacing across the edges of its 20 um bins. The trunk
check and every check of the 90 MHz sign-off passed at all three seeds.

8.7.2 Pins
~~~~~~~~~~

The pin plan puts the 129 pass-through pins of each side on met3 at the
0.68 um track pitch, west and east pin of each bit at one height, centred
on the pass-through channel. The 197 north pins lie on met2 in the middle
of the north edge, every fourth track, in the order fill, test, register,
tile request, so that they span 362 um. The 34 output pins lie on met2 at
the south edge, centred under H1, from where the band south of H1 takes
them to the packer.

8.7.3 Units
~~~~~~~~~~~

The units keep their order along the data flow. The register file, fill
queues, walker and tile-request logic sit under the north pins, projection
and the tile manager in the middle of the centre column, and the resampler
between the bank columns, which it reaches within about 500 um on either
side. At the flow's placement seed the height interpolation sits above H0
and in the corridors, beside the terrain pins. At another seed the
projection can take the east corridor instead (8.7.1). The output packer is
held by its region to the band south of H1, 150 um deep as in the 46%
outline (8.6). The pass-through stages sit in the pass-through channel
within 200 um of their pins, and the fill queue's data registers within 100
um of the fill pins.

8.7.4 Power grid, clocks, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid has the pitches and widths of 8.4. The met5 straps are fed
at the west and east edges, cross the terrain SRAMs as they cross the
banks, and reach the middle of the die in 997 um (1,062 um in the 46%
outline).

The clock trees, their targets and the trunk rule of 9.2 are unchanged.
Trunks leave the centre column where they reach the port-1 clock gates in
the edge channels and the gates beside H0 and H1 in the corridors, as they
do in the 46% outline.

The spare cells keep the 24 groups of 8.5 on a grid of four by six between
the bank columns, bounded to the south by H0, since a macro that stands
over the centre column bounds the field on its side.

Scan chains are ordered by clock-tree leaf as in 8.6.

9 Timing
========

9.1 Budgets
-----------

A core cycle at the slow corner loses 0.4 ns of uncertainty and the derated
clock-to-output and setup of the registers, about 0.8 ns, so the logic of a
register-to-register path sees about 11.3 ns at 80 MHz and 9.9 ns at 90 MHz.
A port path sees the period less the external delay and the uncertainty,
counted from the mean clock arrival at the registers. The budgets of the
ports and of the paths of the plan are listed below at both periods, with
the worst slack of each at 11.111 ns on the layout of release 1.1 (run 016)
and on the first layout of release 2.0 (run 019). Each slack comes from a timer session
on that run's sign-off netlist and parasitics, mode ``func``,
ss_100C_1v60.

======================================== ======= ======= ========== ========== ================================
Path                                     12.5 ns 11.111  1.1        2.0        Plan at 90 MHz
                                                 ns      (run 016)  (run 019)
======================================== ======= ======= ========== ========== ================================
Fill inputs (5.6 ns outside)             6.5     5.111   -0.383     +0.471     The fill queue's data registers,
                                                                               which take the port, under the
                                                                               fill pins; no register is added
Tile request outputs (5.0 ns)            7.1     5.711   +2.561     +2.966     Registered outputs
Output stream outputs (4.4 ns)           7.7     6.311   +1.691     +0.990     Registered outputs
``pix_ready`` to the walker (4.4 ns)     7.7     6.311   -0.682     +0.961     Port buffer back to a plain
                                                                               buffer (9.4); the credit test
                                                                               stays in the issue cycle
Pass-through inputs (6.8 ns)             5.3     3.911   -0.203     +0.939     First stage at the west pins
Pass-through outputs (6.8 ns)            5.3     3.911   +1.807     +1.752     Second stage at the east pins
Pass-through, first to second stage      12.1    10.711  +5.559     +5.340     Full cycle, buffered, met1/met3
Register port (16 ns, 40 ns clock)       23.6    23.6    +13.303    +14.496    Unchanged
T record to bank address, lookup and     12.1    10.711  +0.470 (e) +1.128 (e) One cycle, registered arbiter
grant                                                                          inputs
Bank read data to window registers,      5.85    5.156   +0.838 (e) +1.007 (e) Registers in the centre, within
after the falling edge                                                         reach of all eight banks
Terrain read data to the H registers     5.85    5.156   +0.956 (e) +1.150 (e) Unchanged
Multipliers in H, P, R, D and F          12.1    10.711  -0.608     +0.236     Synthesis at 11.111 ns, then
                                                                               stages balanced in the RTL
                                                                               where needed
======================================== ======= ======= ========== ========== ================================

Figures marked (e) end or start at an SRAM and are estimates, because the
SRAMs have a typical view only.

The worst path of release 1.1 at 11.111 ns misses by 0.682 ns, and 40
endpoints miss by more than 0.38 ns, nearly all in the multipliers of
``u_proj``, ``u_resampler`` and ``u_height``. Release 1.1 was synthesized at
12.5 ns with about 2.6 ns to spare by synthesis's own estimate, which it
traded for area, so the first step was synthesis at 11.111 ns. It was
enough: no path of release 2.0 misses, and the worst at 11.111 ns is
+0.236 ns, from the shadow registers into the height product of ``u_proj``
(run 019). On the layout of run 021 the same path is the worst, at
+0.201 ns. No RTL change was needed for the grade. Where a path
still misses at placement because of logic depth, the RTL moves logic
between the stages of the same unit, so that every cycle count stays as the
pipeline table of section 3 and the interface document (sections 6 and 7.2)
give it, because the latency of 22 cycles has no margin. No register is added
on any path.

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
register file meet. Once the tree is built, each tree cell on a trunk net is
mirrored where that turns its input pin toward its driver and its output pin
toward its loads, so that the input trunk does not have to pass the output
trunk's via to reach its pin. Where detailed route still narrows a trunk to
the default width or reaches a pin by a met2 jog, trunk repair tries, for the
three tree cells of that net nearest the piece, a mirror, shifts of 2, 4,
8, 16 and 32 sites either way and a move of one row up or down, and routes
the cell's nets again; a move stays only
if the route is clean and fewer pieces are off the rule. The counts before
and after repair are written to ``build/flow/reports/droute_trunks.rpt``. In run 013 the register-to-register skew
of ``core_clk`` is 0.26 ns at the slow corner and the SRAM clock pins lie
0.14 ns before to 0.05 ns after the register mean.

The trunk check reads the routed DEF and finds the trunk nets by walking
each tree from its clock port. Wire within 3 um of a net's own pins is left
out, because trunks reach their buffer pins through met1 and met2. Every
other piece must lie on met3 or met4 at 0.6 um width under a rule of 0.6 um
spacing. The check also measures the drawn distance from each such segment
to the nearest shape of another net on the same layer, which may be a wire,
via or patch, a supply strap with its fill and vias, or a pin. It fails
where that distance is under twice the layer spacing of the technology LEF.
In run 025 (release 2.0) and run 026 (release 2.1) the least distance is
0.600 um on both layers. Macro obstructions
are not measured.

9.3 Exceptions
--------------

Both clocks come from their own ports with no fixed phase, and every path
between them ends in ``u_regs``. Four crossing exceptions bound each such path
by the period of ``core_clk`` with no clock latency, and drop its hold check.
They start from the registers of the launching clock
(``-from [all_registers -clock ...]``), so that no port launch falls under
them. The two raw resets are bounded by one period of their own clock, also
without a hold check, because they assert asynchronously and reach the flops
directly only when ``test_mode`` bypasses the synchronizers.

``scan_en`` has one budget, 40% of the test period against ``core_clk``, in
mode ``shift``. Its 1,071 pins on chain 7 are timed from that launch into
``reg_clk``, setup and hold, because in ``shift`` both clocks come from the
tester at 40 ns. In mode ``func`` the sign-off holds it at 0. The layout flow
leaves it free in the functional constraints, so that its tree is built and
repaired, and bounds it there by 40% of the core period against
``core_clk``. That bound serves the layout alone: the sign-off holds
``scan_en`` at 0 in ``func``, so the shift budget is the one it is signed off
against. There its pins on chain 7 get an
exception of their own, a ``set_max_delay`` of one core period from the port
to the ``reg_clk`` registers, because the 40 ns ``reg_clk`` of the functional
constraints has no fixed relation to ``core_clk`` and would give the timer an
arbitrary edge pair. Their hold check stays.

The sign-off counts 5,448 excepted endpoints at ss_100C_1v60 over both
modes, each ``set_max_delay`` and its ``set_false_path -hold`` once apiece
(16,888 in release 1.0, when the exceptions also took port launches). Each
group is listed below, from the sign-off of run 019.

========================================== ============ ============ ========================================
Exception (``orw_engine_common.sdc``)      ``func``     ``shift``    Endpoints
========================================== ============ ============ ========================================
``reg_clk`` registers to ``core_clk``      513          513          Holding set into the shadow set, start
                                                                     request synchronizer
``core_clk`` registers to ``reg_clk``      5            4            Acknowledge and status synchronizers
``core_rst_n`` bound                       3            1,132        Reset synchronizer in ``func``, every
                                                                     core flop when ``test_mode`` bypasses it
``reg_rst_n`` bound                        3            551          The same for the register domain
========================================== ============ ============ ========================================

9.4 Hold repair
---------------

The flow repairs hold at each corner with that corner's own derates. The
timer session holds two scenes, each with its own copy of the constraints:
ss_100C_1v60 with the long-life derates and ff_n40C_1v95 with 5% OCV. Setup
is repaired on the slow scene, and hold on both. Hold repair adds delay
cells on the load pins of the branch that misses, so a port or register
that also drives a long path keeps its driver. In release 1.0 the flow used
the slow corner's derates at both corners, and hold repair turned the
``pix_ready`` port buffer into a 1.23 ns ``clkdlybuf4s50_1`` on the stem of
the worst setup path, for seven ``u_out`` flops that met hold at ff by
0.124 ns without it.

No path within 0.5 ns of the worst setup slack at 90 MHz may pass through a
cell that hold repair added or resized. Hold repair in the flow therefore
takes no setup slack below 1.0 ns, as the flow reads it. The flow reads the
worst slack 0.15 ns below the sign-off (run 019), and, since run 024
times its stages on the sign-off's extraction, within 3 ps of it. The flow lists the cells that
each hold repair adds or resizes, and ``make report-hold-cells`` times the
sign-off netlist at 11.111 ns and fails if a path within 0.5 ns of the worst
passes one. In run 019, 879 cells added and 66 resized remain in the routed
netlist (4,627 um2 together), and none of the 1,945 paths within the window
passes one. In run 021, after the trunk cells were mirrored and the
trunk repair, 1,163 cells added and 70 resized remain (5,774 um2 together),
and none of the 2,177 paths within the window passes one. In run 026
(release 2.1), 1,496 cells added and 93 resized remain (7,310 um2
together), none added by the ECO stage, and none of the 697 paths within
the window passes one. Release 1.1 held 2,762 cells named by hold repair
(12,515 um2).

10 Wide-bank derivative
=======================

10.1 Build
----------

The wide-bank derivative is the same RTL elaborated with the define
``ORW_WIDE_BANKS`` at the top. Its eight image banks are the kit's
``sky130_sram_1kbyte_1rw1r_32x256_8``, 256 words of 32 bits with a byte
write mask, 479.78 x 397.5 um. Under the define ``orw_engine`` instantiates
``orw_tile_manager_wide`` in place of ``orw_tile_manager``, under the same
instance name ``u_tiles``, and that module reaches its banks through its own
wrapper ``orw_sram_256x32``. Every other unit, the terrain memories and
``orw_bicubic`` are those of release 3.1. Without the define the design
elaborates and synthesizes exactly as release 3.1, with the same instances,
nets and netlist.

The derivative keeps everything that the ports show: the ports and their
budgets, the register map, every pixel value, the resident rate of 1.0,
the latency of 22 cycles, the pass-through delay of exactly 2 cycles, the
clocks, modes, scan chains and both grades. ARB_WEIGHT is stored and read
back as the interface document gives it, but has no effect (10.5). The
derivative is signed off by the configurations ``orw_engine_wide`` (80 MHz)
and ``orw_engine_wide_90`` (90 MHz) on an outline of its own (10.11).

10.2 Bank mapping
-----------------

Four horizontally adjacent pixels share one 32-bit word. Pixel (x, y) of
the tile in slot s, with x and y counted in the image, is held as listed
below.

=============== ==================================================
Field           Value
=============== ==================================================
Bank            2 x (y mod 4) + ((x / 4) mod 2)
Word address    {s[2:0], (y mod 32) / 4, (x mod 32) / 8}, 8 bits
Byte            x mod 4, bits [8 x (x mod 4) + 7 : 8 x (x mod 4)]
=============== ==================================================

Banks 2p and 2p + 1 form pair p, which holds the image rows with
y mod 4 = p. The even bank holds the 4-pixel groups x / 4 that are even
and the odd bank the odd ones. A group never straddles a tile, because
the tile width is a multiple of 4. Each slot takes 32 words of every bank.

10.3 Window read
----------------

A 4 x 4 window with its top-left pixel at (ox, oy) takes exactly one word
from each bank, and all eight are read on port 1, the read-only port. Pair
p holds window row oy + ((p - oy) mod 4). Each row spans the groups
g0 = ox / 4 and g0 + 1, one in each bank of the pair, and bank 2p + q
reads group g0 + (q XOR ox[2]). With the row sum r = (oy mod 32) +
((p - oy) mod 4) and the column sum c = ((ox mod 32) / 4) + (q XOR ox[2]),
the bank reads word {slot, (r mod 32) / 4, (c mod 8) / 2} of the window
tile that r >= 32 and c >= 8 select. Stage T forms the eight addresses from
the slots of the four window tiles, as the release forms sixteen.

The banks that each alignment reads are listed below. A bank whose group
the window does not use is not read, and its port clock stays stopped.

============ ======================= ==================== ========================
ox mod 4     Groups of a window row  Banks read           Byte m from the odd bank
                                                          when
============ ======================= ==================== ========================
0            g0 (bytes 0 to 3)       4, the bank of g0    ox[2] is 1
                                     in each pair
1            g0 (bytes 1 to 3),      8                    ox[2] XOR (m < 1)
             g0 + 1 (byte 0)
2            g0 (bytes 2, 3),        8                    ox[2] XOR (m < 2)
             g0 + 1 (bytes 0, 1)
3            g0 (byte 3),            8                    ox[2] XOR (m < 3)
             g0 + 1 (bytes 0 to 2)
============ ======================= ==================== ========================

The tile crossings are listed below. A window needs at most four slots, as
in release 3.1, and each bank takes its slot from the same decoded tile
selects.

================= ========================= ===== ========================================
Crossing          Condition                 Tiles Addresses
================= ========================= ===== ========================================
None              ox mod 32 <= 28,          1     Every bank reads the same slot
                  oy mod 32 <= 28
In x              ox mod 32 >= 29           2     The bank whose column sum reaches 8
                                                  reads the east tile at word column 0
In y              oy mod 32 >= 29           2     The pairs whose row sum reaches 32 read
                                                  the south tile at word row 0
In x and y        both                      4     Each bank selects one of four slots by
                                                  its two carries
================= ========================= ===== ========================================

At ox mod 32 = 28 the window lies in group 7 alone. The second group would
fall in the next tile column, which the window does not hold, and the
bank of that group is not read.

10.4 Window at the resampler
----------------------------

``orw_bicubic`` is unchanged. Its window registers load
``bank_rdata1[31:0]``, ``bank_rdata1[63:32]``, ``bank_rdata0[31:0]`` and
``bank_rdata0[63:32]`` as window rows 0 to 3 after a byte rotation by
``b_rot_x`` + 4 ``b_rot_y``, and tap k reads row ``b_sel_y[2k+1:2k]`` and
column ``b_sel_x[2k+1:2k]`` of the registers. The derivative drives these
signals as listed below.

========================== ============================================================
Signal                     Value in the derivative
========================== ============================================================
``b_rot_x``, ``b_rot_y``   0, so the rotation passes the data through
``bank_rdata1[31:0]``      Pair 0's row (y mod 4 = 0)
``bank_rdata1[63:32]``     Pair 1's row
``bank_rdata0[31:0]``      Pair 2's row
``bank_rdata0[63:32]``     Pair 3's row
Byte m of a row            The window pixel with x mod 4 = m, from the even or odd bank
                           of the pair as 10.3 gives
``b_sel_x[2k+1:2k]``       (``t_sel_x[2k+1:2k]`` + ox) mod 4, registered from stage T
``b_sel_y[2k+1:2k]``       (``t_sel_y[2k+1:2k]`` + oy) mod 4, registered from stage T
========================== ============================================================

Window row j stands at register row (oy + j) mod 4 and window column i at
byte (ox + i) mod 4, so tap k still reads pixel (ox + sel_x, oy + sel_y)
and every pixel equals that of release 3.1. After the falling edge each
data bit passes one 2:1 select, whose control is a B register, against the
8:1 rotation of release 3.1. A window aligned at rotation zero would have
needed an 8:1 byte rotation by ox mod 8 and a 4:1 row rotation by oy mod 4
on the same path, while the tap selects absorb both in stage T at the cost
of four 2-bit adders each.

10.5 Tile manager
-----------------

The slot table, the lookup, the victim classes, prefetch and the request
channel are those of sections 6.1 to 6.4. The rules that change are listed
below.

=================== ====================================================================
Rule                Derivative
=================== ====================================================================
Stage T             Lookup and eight word addresses. No grant is needed, and the cell
                    leaves T when all its tiles hit and it did not miss in the
                    previous cycle
Warp read           Port 1 of each bank whose group the window uses, in every cycle in
                    which a valid cell sits at T and did not miss in the previous cycle
Fill write          Port 0 alone, from one write register
Arbiter             None. ARB_WEIGHT has no effect
``fill_ready``      1 whenever a response is owed, 0 in core reset
Resident            At the edge at which the fill's last word is written into the banks
Frame start         As 6.5, with the write register in place of the write queues
=================== ====================================================================

The warp raises no read in the cycle after a miss, as in release 3.1, so
that the port-1 clock enables never wait for the lookup. A port-1 clock
therefore also runs in the cycle in which a cell misses. The bank's chip
select then stays inactive, because it also requires the tile that the bank
reads to be resident, which keeps a read from ever meeting a write of the
same word. A cell that waits for a tile leaves T one cycle after the tile
turns resident.

Each accepted image beat loads the write register, which holds the slot,
the word, the pair, the 64 data bits, the parity and the last-write mark.
At the next edge it writes one word into port 0 of both banks of its pair,
the low half of the beat into the even bank and the high half into the odd
one, with every mask bit set. Beat k of a tile holds tile row k / 4 and
columns 8 x (k mod 4) to 8 x (k mod 4) + 7, so it writes pair (k / 4) mod 4
at word {slot, k / 16, k mod 4}. Port 0 carries nothing else, so the
register empties at every edge, no queue is needed and ``fill_ready`` never
waits for room. The terrain beats and the terrain rules are unchanged.

The slot turns filling with its first beat and resident at the edge that
writes its last word. A lookup in the next cycle can hit it, and its read
is registered one edge after that write. At a frame start the slots of the
new parity are emptied, the beats of a dropped fill are accepted and written
nowhere, and a write of the dropped parity that already sits in the write
register is still written but loses its last-write mark, so that it can
never turn the emptied slot, or a later fill of it, resident.

Each port has its own clock gate in the wrapper, open in test mode, as in
4.1. The enables are listed below.

=========== ======================================== ==========================================
Port        Clock runs                               Held word
=========== ======================================== ==========================================
Port 0      The write register holds a beat for the  None, port 0 never reads
            bank's pair
Port 1      Warp read of a group the window uses,    Flag and 32-bit word register. Compared
            unless the word is held                  with the last read: window tiles, crossing
                                                     flags, the pair's row sum, the bank's
                                                     column sum
=========== ======================================== ==========================================

A read sets the port's flag and loads the compare registers, and the word
register loads when the read returns. A write to the bank, a change of the
slot table and test mode clear the flag. The row and column sums
of a bank load only when that bank is read. The window tiles are compared
in one register that every warp read loads, so a bank that the window does
not use loses its flag when the window's tiles change and keeps it
otherwise. A skipped bank therefore never hands back a stale word to a
later window (ox = 5, 8, 9 is such a sequence), and its held word is never
selected in the cycle that skips it. The core reset clears the write register's valid bit and
every port flag, and ``orw_sram_256x32`` holds both chip selects inactive
in test mode.

10.6 Conflicts on a bank
------------------------

The fill and the warp never meet on a port, so the fill costs the warp no
cycle. A read and a write of the same word in one cycle, one on each port,
never happens. The warp reads only slots that are resident in its lookup
cycle, and the fill writes only a slot that is requested or filling. A
victim is never a slot that the cell at T uses. It turns requested at the
edge after it is chosen, so no later lookup hits it, and its request
reaches ``treq`` at that edge at the earliest. The first beat is accepted
two edges later at the earliest and written one edge after that, at least
three edges after the last read of the old tile.

A cell in stage B may still read the old tile of a slot that has just been
chosen as victim. Its read was registered at the edge that ended its stage
T, no later than the edge at which the victim turned requested, and its
data is captured at the next edge, so the refill's first write comes at
least two edges after the old data has left the bank. A held
word of the old tile is never used after the refill, because the table
change at the victim's request clears every flag, and each write clears
the flags of its bank.

10.7 Pipeline
-------------

The stages keep the cycle counts of section 3, so the latency stays at 22
cycles. The stages that change are listed below.

====== ====== ==================================================================
Stage  Cycles Work
====== ====== ==================================================================
T      1      Tile lookup, eight word addresses, tap selects offset by ox and oy
B      1      Port-1 read of up to eight banks, data after the falling edge,
              one 2:1 byte select for each bit, window registers
====== ====== ==================================================================

Stage T is still the only stage that stalls, and only for a missing tile.
Stages B to O never stall.

10.8 Sustained budget
---------------------

The descent sequence of the interface document (section 6.3) has 73,728
cells. Both builds share the tile manager's prefetch and victim rules (6.3
and 6.4). In the released build each image fill beat costs the warp a
cycle, and in the derivative a beat costs nothing, so that the rate within
a strip is 1.0 while the tiles are resident ahead of the windows. At s =
1.0 and heading 0 the windows of a 92-cell strip enter a new tile row every
32 grid rows (2,944 cycles) and read up to four new tiles there. Prefetch
requests the window at a point about 24 grid rows (2,208 cycles) ahead,
and the DMA delivers four tiles requested together in 64 + 4 x 128 = 576
cycles, because it answers a request 64 cycles after accepting it or when
the previous response ends. The tiles of a new tile row are therefore
resident before the windows arrive, as long as a slot is free for them.

The cycles of the sequence split as listed below, at three placements of
the starts against the tile grid: the workload's, the review run's across
tile edges, and the worst placement found by a sweep of 558 placements in
the released build and 450 in the derivative (interface 6.3 names all
three). The released build's lowest total is one cycle more, 91,349, with
start 3 one pixel higher, at the same rate to four places. The counts come
from a probe bound into the RTL of commit ``4e23fb8`` (run 051), in runs
of the sequence alone from power-up, and they add up to each total. The
review run of the testbench, where the sequence follows other cases, takes
90,953 cycles across tile edges in the released build, two more.

========================== ============ ============ ============ ============ ============ ============
Cycles                     Released,    Released,    Released,    Derivative,  Derivative,  Derivative,
                           workload     across edges worst        workload     across edges worst
========================== ============ ============ ============ ============ ============ ============
Cells                      73,728       73,728       73,728       73,728       73,728       73,728
Fill beats on the warp's   10,820       11,661       11,179       0            0            0
bank port
Waits in the first grid    3,985        4,624        5,080        3,833        4,592        5,056
row of each start
Waits in later rows        0            195          614          0            195          585
Terrain load, pipeline     632          632          636          633          632          637
drain and resumes
Gaps between starts        111          111          111          111          111          111
Total                      89,276       90,951       91,348       78,305       79,258       80,117
Rate (cells a cycle)       0.8258       0.8106       0.8071       0.9415       0.9302       0.9203
========================== ============ ============ ============ ============ ============ ============

The first grid row of a start is fetched on demand, a tile column at a
time, so each start waits 64 cycles and the fills of four tiles (a row
inside one tile row, 820 to 940 cycles) or of eight (a row across a tile
row edge, 1,180 to 1,300 cycles) before its first rows run. The prefetch
region of the first row reaches the tile rows that the next rows need, but
no look-ahead along the row was kept (run 051). In the released build the
fill beats of the rest of the frame cost the warp about one cycle each.
The later waits are demand misses of the tilted start 3, whose rows read
up to eight tiles, so that prefetch finds no free slot. A gap between
starts is 37 cycles, 2 from the last beat to the next start and 35 to its
first request, and the terrain load before start 1 about 590 cycles.

10.9 SRAM power
---------------

The typical Liberty view of the 32 x 256 macro charges 9.59 pJ on each
edge of a port's clock, with every value of the chip select and write
enable alike, against 9.39 pJ for the 8 x 1024 bank. Both leak 9.5 uW. A
port whose clock runs in every cycle costs 1.53 mW at 80 MHz and 1.73 mW at
90 MHz (1.50 and 1.69 mW for the 8 x 1024 bank). The accesses compare as
listed below, per clock cycle of a port.

================================== ================== ==================
Access                             8 x 1024 bank (pJ) 32 x 256 bank (pJ)
================================== ================== ==================
One port clocked for one cycle     18.78              19.18
One image pixel read               18.78              4.80
A window with no held word         300.5 (16 words)   153.4 (8 words)
A fill beat of 8 pixels            150.2 (8 banks)    38.4 (2 banks)
================================== ================== ==================

The estimate of the derivative's bank power by port is in the power
document, section 7. A bank with both ports clocked in every cycle at 90
MHz draws 3.46 mW, within the 5 mW that the sign-off's limits charge for
each macro.

10.10 Wires to the resampler
----------------------------

The read data that leaves the bank field for the resampler is listed
below.

=============================== ======================= =======================
Point                           Release 3.1             Derivative
=============================== ======================= =======================
SRAM outputs used by the warp   128 (8 banks, two 8-bit 256 (8 banks, one
                                ports)                  32-bit port)
After the byte select           128                     128 (4 pairs, 32 bits)
=============================== ======================= =======================

The byte select of a pair needs only that pair's two words and the four
select bits, so it can stand beside the pair and send 128 bits to the
window registers.

10.11 Floorplan
---------------

The banks stand in pairs, so that each pair's two port-1 data rows (32
bits each, on the macro's top edge) face one channel between its banks,
where the pair's byte select takes 64 bits and sends 32 to the window
registers in the centre. The port-0 edges, with the write data, mask and
address pins, then face the channels between the pairs, where the
pass-through channel of 8.2 lies, so the bus keeps its channel and the
four 32-bit read buses reach the centre column at other heights, two on
each side, above and below the pass-through lane. The window registers
and the resampler stand in the middle of the centre column, between the
four read buses, and the fill queue's data registers under the fill pins
drive the 32 write data bits of every bank. The outline and the width of
each channel are derived from the derivative's own synthesis and the pin
rows that face each channel, before the layout. The design review of the
plan (section 6 of the review, W9 to W17) sets the rules below.

* Every bank keeps its port-1 address pins, which lie within 83 um of its
  east edge, toward the centre column and the lookup, so that no port-1
  address pin is more than about 0.4 mm of route farther from the lookup
  than B0's in release 3.1.
* The pass-through channel needs at least 153.8 um where two banks' port-0
  pin rows face it, or the banks that face the bus must share their
  ``din0`` and ``addr0`` nets. The south edge strip needs at least 47.3 um
  and the terrain channel at least 80.3 um, or their pin rows must face
  channels of their own. A pair channel needs at least 64.1 um.
* The byte select's control registers stand beside each pair, behind the
  held-word select, and each ``dout1`` pin drives one buffer.
* The banks are not rotated by 90 degrees, so that their supply rings cross
  the met5 straps.

10.11.1 Outline
~~~~~~~~~~~~~~~

The outline follows from the starting utilization of 46% at 1.2:1, as in
8.1. The sizes that set it are listed below, for the derivative's netlist
(run 042).

================================== ========================================
Quantity                           Value
================================== ========================================
Standard-cell area, synthesized    333,944 um2 (33,332 cells)
Eight banks, 479.78 x 397.50 um    1,525,700 um2
Two terrain SRAMs, 683.10 x 416.54 569,077 um2
Core area at 46%                   5,279,829 um2
Core at 1.2:1                      2097.6 x 2517.1 um
Core, width x height               2097.6 x 2518.7 um (4,560 sites, 926 rows)
Die                                2117.8 x 2540.5 um, 5,380,330 um2
Starting utilization, aspect       46.0%, 1.201
================================== ========================================

The die stays 2.2% under the limit of 5,500,000 um2. The west column holds
2,006.5 um of macros (H0 over four banks), which leaves 512.2 um of the
core's height for its six channels.

10.11.2 Macros and channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

B0 to B3 stand on the west edge and B4 to B7 on the east edge, north to
south, 20 um inside the core edge. Each bank faces its port-1 side, with
the port-1 address and select pins, to the centre column (N in the west
column, FN in the east), and its port-0 side pins to the edge channel. H0
and H1 keep the orientation of 8.2. Pairs (B0, B1), (B2, B3), (B4, B5)
and (B6, B7) share a read channel, and the upper bank of each pair is
turned upside down (FS in the west column, S in the east), so that its
port-1 row faces down and that of the lower bank up. Each top edge lies
1.0 um above a multiple of the 6.9 um gcell.

The channels of the west column are listed below, north to south, with the
connected pins of the rows that face each and the review's least width.
The east column is its mirror. A bank's port-0 row carries 42 pins (write
data, mask, clock and five address pins) and its port-1 row 34 (read data,
clock and one address pin). The terrain SRAM's port-0 row carries 72 pins
and its port-1 row 35.

=================== ====== ======================================= ========== ========
Channel             Width  Rows that face it                       Pins       Least
                    (um)                                                      (um)
=================== ====== ======================================= ========== ========
North of H0         44.8   Port 1 of H0                            35         \-
H0 to B0            94.1   Port 0 of H0 and of B0                  114        80.3
B0 to B1, read      64.8   Port 1 of B0 and of B1, byte select     68         64.1
B1 to B2, pass-     175.2  Port 0 of B1 and of B2, pass-through    84 + 129   153.8
through                    bus
B2 to B3, read      64.8   Port 1 of B2 and of B3, byte select     68         64.1
South of B3         68.7   Port 0 of B3                            42         47.3
Edge channel        20.0   Port-0 side pins (address, select,      9 a bank   \-
                           write enable)
Macro halo          4.0    Pin access                              \-         \-
=================== ====== ======================================= ========== ========

The 46% outline's busiest channels carry 1.25 wires a micron under H0 and
1.27 in the pass-through channel, and route. Here the channel under H0 and
the pass-through channel each take the port-0 rows of two macros, 1.21 and
1.22 wires a micron with the bus. A read channel ends 64 of its 68 pins in
the byte select, so only the 32 select outputs, the two clock and two
address pins and the select lines run along it. The centre column is
1,097.6 um wide between the bank columns and 690.9 um between H0 and H1.
The read data that leaves the bank field is that of 10.10, and none of it
crosses the pass-through channel.

10.11.3 Pins
~~~~~~~~~~~~

The pin plan of the outline comes from ``scripts/pin_plan.py`` on the
outline's macro field, with the spacing and keep-out of the 46% outline.
Its rows are listed below, with the span of the pin centres.

=========================== ====== ===== ======================== =====================
Group                       Edge   Layer Span (um)                Pitch
=========================== ====== ===== ======================== =====================
Fill, clock and reset,      North  met2  x 788.2 to 1329.2        2.76 um (every sixth
test and scan, register,                                          track), in that order
tile request (197 pins)
Output stream (34 pins)     South  met2  x 1013.2 to 1104.2       2.76 um
``trk_in`` (129 pins)       West   met3  y 982.9 to 1070.0        0.68 um (every track)
``trk_out`` (129 pins)      East   met3  y 982.9 to 1070.0        0.68 um
=========================== ====== ===== ======================== =====================

Each pass-through bit has its west and east pin at one height, centred on
the pass-through channel (y 939.4 to 1114.6 um). The north row is centred
between H0 and H1, with about 75 um beside each.

10.11.4 Units
~~~~~~~~~~~~~

The units keep the placement of 8.6, with the packer band of 150 um at
the south edge, the fill queue's data registers within 100 um of the fill
pins, the pass-through stages within 200 um of their pins and an 88 um
lane of the bus across the centre column kept free of logic. Three rules
differ.

* The logic that a pair's port-1 rows drive, up to the first registers, is
  held in the pair's read channel by a region over the bank width. That is
  the word select of each bank, the pair's byte select and the held words
  of both banks, 160 cells a pair. The floorplan finds them by their
  connections, since synthesis names no gate after its source. The window
  registers that the byte select loads are left to placement, and so are
  the byte select's four control registers, which the RTL shares among the
  four pairs.
* Past the reach of the stages the pass-through channel is a soft
  blockage, so that it carries only wires. Left open, the west channel
  held about 800 cells besides the stages, and global route overflowed at
  its mouth.
* Global placement swells the cells of any area whose routes would use
  more than 60% of the tracks, against 75% in the 46% outline, because
  single gcells in the north of the centre column overflowed at one seed
  or another at 75% and 65%.

10.11.5 Power grid, clocks, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The power grid has the pitches and widths of 8.4. The met5 straps cross
every bank and drop onto the met4 sides of its supply ring. With 5 mW for
each SRAM the static drop is 0.14% at 90 MHz (2.6 mV, run 042) against 3%.

The clock trees, their targets and the trunk rule of 9.2 are unchanged,
and each clock gate that clocks only registers is moved to the centre of
its registers before the tree is built, as in 8.6.

The spare cells keep the 24 groups of 8.5 (384 cells, 0.9% of the placed
cells). The grid of four columns by six rows is spaced by the logic, each
column and each row at the middle of an equal share of the logic area that
global placement puts into the centre column, because the logic of the
derivative fills the north of the column more densely than the south. The
two late-change targets of 8.5 still move their grid points.

Scan chains are ordered by clock-tree leaf as in 8.6. A hop between two
leaf groups also costs 30 um for each tree level that their clocks do not
share, so that the chain crosses between leaves whose clocks part late in
the tree. A crossing between leaves that part near the root sees the
variation of most of the tree as skew at the fast corner, and hold repair
then delays the hop.

10.12 Protocol model
--------------------

Both Murphi models of 6.7 carry a constant ``WIDE_BANKS``, and ``make
model`` checks each of them with it at 0 and at 1. At 1 the write queues
become a write register of one entry, the fill writes port 0 in every
cycle in which the register holds a beat, the warp reads port 1 with no
grant, ``fill_ready`` waits only for a response owed, and the arbiter
weight is left out. The checks of 6.7 apply unchanged, among them that no
edge reads and writes one word and that a window never reads another
tile's data, including the old tile of a slot that is being refilled. The
results of ``make model`` are listed below.

======================== ============ ================ ==========
Model                    Build        States           Result
======================== ============ ================ ==========
Slot protocol            release 3.1  373,837          no error
Slot protocol            wide-bank    106,415          no error
Lookup pipeline          release 3.1  2,041,662        no error
Lookup pipeline          wide-bank    797,750          no error
======================== ============ ================ ==========

The models found no counterexample in the derivative. A run by hand of
the wide-bank lookup pipeline without the rule that the warp raises no
read in the cycle after a miss also found no error (797,092 states). The
rule guards against no deadlock there, since no arbiter can starve the
fill, and it stays only so that the port-1 clock enables and chip selects
do not wait for the lookup. ``make model-selftest`` checks that a frame
start that leaves the last-write mark on a queued write fails in both
builds, and that a wide-bank slot turned resident at its first write
fails. The models leave out the byte selects, the address arithmetic and
the port clock gates, which the unit testbench of the wide tile manager
must cover.
