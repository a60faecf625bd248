.. ==========================================================================
.. interface.rst : ports, registers and transfer rules of orw_engine
.. ==========================================================================

=========================================
orw_engine interface
=========================================

1 Overview
==========

``orw_engine`` turns a map grid into an orthorectified image, one 8-bit
pixel per grid cell. Software programs the pose, intrinsics, grid and
terrain mapping through the register port and issues a start command. The
engine requests image tiles and, when asked, the terrain patch from the
frame-buffer DMA, and streams the pixels to the map-matching correlator in
row order, four pixels a beat. A 128-bit bus of the feature tracker passes
through the block with a fixed delay of two core cycles.

All behaviour visible at the ports and registers is defined here. Internal
formats and the pipeline are in the specification (``doc/spec.rst``).

2 Ports
=======

The ports are listed by interface in the table below. Direction is seen
from the block. Budgets are the external input and output delays, in ns,
against the mean clock arrival at the block's registers.

======================== ====== ======== ========= ======= =========================================
Port                     Dir    Width    Clock     Budget  Function
======================== ====== ======== ========= ======= =========================================
``core_clk``             in     1        --        --      Core clock, 80 MHz (90 MHz grade: 90 MHz)
``core_rst_n``           in     1        async     --      Core reset, active low
``reg_clk``              in     1        --        --      Register-port clock, 25 MHz
``reg_rst_n``            in     1        async     --      Register-port reset, active low
``reg_req``              in     1        reg_clk   16.0    Access request, four-phase
``reg_write``            in     1        reg_clk   16.0    1 for a write, 0 for a read
``reg_addr``             in     8        reg_clk   16.0    Word address
``reg_wdata``            in     32       reg_clk   16.0    Write data
``reg_ack``              out    1        reg_clk   16.0    Access acknowledge
``reg_rdata``            out    32       reg_clk   16.0    Read data, valid while ``reg_ack`` is 1
``fill_valid``           in     1        core_clk  5.6     Fill beat valid
``fill_data``            in     64       core_clk  5.6     Fill beat
``fill_ready``           out    1        core_clk  5.6     Fill beat accepted when both are 1
``treq_valid``           out    1        core_clk  5.0     Tile or terrain request valid
``treq_data``            out    32       core_clk  5.0     Request word
``treq_ready``           in     1        core_clk  5.0     Request accepted when both are 1
``pix_valid``            out    1        core_clk  4.4     Output beat valid
``pix_data``             out    32       core_clk  4.4     Four pixels
``pix_ready``            in     1        core_clk  4.4     Beat accepted when both are 1
``trk_in_valid``         in     1        core_clk  6.8     Pass-through valid in
``trk_in_data``          in     128      core_clk  6.8     Pass-through data in
``trk_out_valid``        out    1        core_clk  6.8     Pass-through valid out
``trk_out_data``         out    128      core_clk  6.8     Pass-through data out
``test_mode``            in     1        static    --      1 in scan test, 0 in function
``scan_en``              in     1        either    16.0    Scan shift enable
``scan_in``              in     8        either    16.0    Scan chain inputs, chain 7 on reg_clk
``scan_out``             out    8        either    16.0    Scan chain outputs
======================== ====== ======== ========= ======= =========================================

Every valid/ready interface follows the usual rule. A beat is transferred
in a cycle in which valid and ready are both 1. Once valid is 1 it stays 1,
with data unchanged, until the transfer. Ready may change freely, and the
block never waits for ready before asserting valid.

3 Register port
===============

3.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the
block answers with ``reg_ack`` one or more cycles later (one cycle in this
design), with ``reg_rdata`` valid for a read, the master drops ``reg_req``,
and the block drops ``reg_ack`` in the next cycle. A write takes effect in
the cycle in which ``reg_ack`` rises. Read data of a write access and of an
unmapped address are 0. ``reg_ack`` is 0 while ``reg_rst_n`` is asserted and
in the cycle after it is released.

3.2 Register map
----------------

The registers are listed below. Addresses are word addresses. Fields that
the table does not list read as 0 and ignore writes. Unlisted addresses
read as 0 and ignore writes.

======= =============== ====== ================ ====================================================
Addr    Name            Access Reset            Fields
======= =============== ====== ================ ====================================================
0x00    CTRL            W      --               [0] START, [1] LOAD_TERRAIN, [2] KEEP_TILES
0x01    STATUS          R      see 4.3          [0] BUSY, [1] PENDING, [2] REFUSED, [3] TERRAIN_VALID,
                                                [4] CORE_IN_RESET
0x02    STATUS_CLEAR    W      --               [2] write 1 to clear REFUSED
0x03    ID              R      0x4F525702       Block identifier (release 1.0: 0x4F525701)
0x04    GRID_SIZE       RW     0x0000_0000      [9:2] GRID_WIDTH / 4, [25:16] GRID_HEIGHT
0x05    IMAGE_SIZE      RW     0x0000_0000      [11:0] IMAGE_WIDTH, [27:16] IMAGE_HEIGHT
0x06    MAP_U           RW     0x0000_0000      [13:0] U0 (Q6.8 posts), [25:16] DU (Q2.8 posts per cell)
0x07    MAP_V           RW     0x0000_0000      [13:0] V0 (Q6.8 posts), [25:16] DV (Q2.8 posts per cell)
0x08    POSE_AX         RW     0                [23:0] signed, camera frame, cell (0,0) at height 0
0x09    POSE_AY         RW     0                [23:0]
0x0A    POSE_AZ         RW     0                [23:0]
0x0B    POSE_UX         RW     0                [23:0] signed, step per grid column
0x0C    POSE_UY         RW     0                [23:0]
0x0D    POSE_UZ         RW     0                [23:0]
0x0E    POSE_VX         RW     0                [23:0] signed, step per grid row
0x0F    POSE_VY         RW     0                [23:0]
0x10    POSE_VZ         RW     0                [23:0]
0x11    POSE_HX         RW     0                [23:0] signed, step per 256 height units
0x12    POSE_HY         RW     0                [23:0]
0x13    POSE_HZ         RW     0                [23:0]
0x14    FOCAL           RW     0                [15:0] FX, [31:16] FY, unsigned Q12.4 pixels
0x15    CENTRE          RW     0                [15:0] CX, [31:16] CY, unsigned Q12.4 pixels
0x16    ZMIN            RW     0x0000_0001      [30:0] smallest accepted depth
0x17    ARB_WEIGHT      RW     0x0000_0004      [4:0] fill cycles in each 16-cycle phase, 0 to 16
0x18    PREFETCH        RW     0x0000_0000      [11:0] PF_DX signed, [23:12] PF_DY signed pixels,
                                                [31:24] PF_ROWS
======= =============== ====== ================ ====================================================

CTRL and STATUS_CLEAR read as 0. A write of ARB_WEIGHT above 16 stores 16.
GRID_WIDTH is a multiple of 4 by construction, since bits [1:0] are not
stored.

In the wide-bank build (specification, section 10) ARB_WEIGHT is stored
and read back exactly as above, but it has no effect. That build gives the
fill and the warp a bank port each, so there is nothing to arbitrate.

3.3 Programming rules
---------------------

Software must keep to the rules below. The engine checks only the first.

* GRID_WIDTH and GRID_HEIGHT are not 0. A start with either at 0 is refused.
* IMAGE_WIDTH and IMAGE_HEIGHT lie between 4 and 2048.
* U0 + i x DU stays at or below 63.0 and V0 + j x DV at or below 31.0 over the
  grid. Larger values are clamped to the patch's last post.
* The folded pose terms of section 5.2 fit in 32 bits, and the accumulated
  camera coordinates do not wrap over the grid.
* One start command covers one strip. Its grid is no wider than the strip
  width of section 6.2, so the output is in row order.
* PF_DX and PF_DY point about 24 pixels ahead along the image direction in
  which successive grid rows move, and PF_ROWS is the number of grid rows
  over which the footprint moves by that distance, rounded up.

4 Start, frame and status
=========================

4.1 Start command
-----------------

A write of CTRL with START at 1 is a start command. It is accepted when no
start is pending. An accepted start copies every RW register into a holding
set and sets PENDING. The holding set changes only at the next accepted
start, and no reset clears it. A start while PENDING is 1 is acknowledged
normally, changes nothing else and sets the sticky REFUSED bit. A start
with GRID_WIDTH or GRID_HEIGHT at 0 is refused alike.

The core takes a pending start in its first ``core_clk`` cycle that is idle
and out of reset, and loads its shadow registers from the holding set at the
end of that cycle. The load comes two ``core_clk`` cycles after a running
frame ends (section 4.2, step 6). The frame ends at the ``core_clk`` edge at
which its last beat is transferred, or later if a tile request or fill is
still outstanding then. For a start accepted while the core is idle, the
load comes at most one ``reg_clk`` cycle plus four ``core_clk`` cycles after
the acceptance, which is the ``reg_clk`` edge at which ``reg_ack`` rises.
PENDING returns to 0 in the register domain at most one ``core_clk`` cycle
plus three ``reg_clk`` cycles after the load. The bound is therefore three
``core_clk`` cycles plus three ``reg_clk`` cycles from the end of a running
frame, and four ``reg_clk`` cycles plus five ``core_clk`` cycles from the
acceptance when the core is idle. With the clocks of section 2 these come
to four and five ``reg_clk`` cycles (160 ns and 200 ns). Register writes
after an accepted start, and a register-port reset, never reach the frame
that the start describes. One start can be pending while a frame runs.

4.2 Frame
---------

A frame runs in the order below.

1. Load the shadow registers from the holding set.
2. Fold the intrinsics into the pose terms (about 20 cycles).
3. If LOAD_TERRAIN is 1, or the terrain is not valid (section 7.2), request
   the terrain patch and write it into the terrain memories.
4. If KEEP_TILES is 0, start a new image. The frame parity toggles, and
   every resident tile of the new parity is dropped (a tile of two images
   before). Tiles of the previous image never serve the new one. With
   KEEP_TILES at 1 the parity and the resident tiles are kept.
5. Walk the grid in rows, one cell a cycle when nothing stalls.
6. End when the last beat of the frame has been transferred on the output
   stream and no tile request or fill is outstanding for it.

The next pending start is taken only after step 6. BUSY is 1 from the
moment a start is accepted until its frame ends.

4.3 Status
----------

The STATUS bits are listed below.

============== ===========================================================
Bit            Meaning
============== ===========================================================
BUSY           A start is pending or latched by the core, or a frame runs
PENDING        A start has been accepted and not yet taken by the core
REFUSED        A start was refused since the last clear (sticky)
TERRAIN_VALID  The terrain memories hold a complete patch. It is 0 from the
               terrain request until the last terrain beat is written
CORE_IN_RESET  The core is held in reset
============== ===========================================================

Core-domain status reaches STATUS through two-stage synchronizers, so it
can lag the core by up to three ``reg_clk`` cycles. After reset STATUS
reads 0x10 while the core is in reset and 0x00 once it is out.

5 Streams
=========

5.1 Tile request
----------------

Each request is one word on ``treq_data``, given below.

======== ================ ================================================================
Bits     Field            Meaning
======== ================ ================================================================
[31]     TERRAIN          1 for the terrain patch, 0 for an image tile
[30]     PARITY           Frame parity of an image tile (0 for terrain)
[29:12]  --               0
[11:6]   TILE_ROW         Tile row, pixel rows 32 x TILE_ROW to + 31 (0 for terrain)
[5:0]    TILE_COL         Tile column, pixel columns 32 x TILE_COL to + 31 (0 for terrain)
======== ================ ================================================================

An image tile is answered by 128 fill beats and the terrain patch by 512.
The DMA answers requests in the order in which they were accepted, with
any latency. The block never requests a tile outside the image, and never
requests terrain while a frame walks the grid.

5.2 Fill stream
---------------

Image tile beat k (0 to 127) holds tile row k / 4 and tile columns
8 x (k mod 4) to 8 x (k mod 4) + 7, the pixel of column 8 x (k mod 4) + q in
``fill_data[8q+7:8q]``. Pixels that lie outside the image are don't-care.

Terrain beat k (0 to 511) holds four posts. With r = k / 32 and
c = k mod 32, bits [15:0] hold post (2c, 2r), [31:16] post (2c+1, 2r),
[47:32] post (2c, 2r+1) and [63:48] post (2c+1, 2r+1). Heights are signed
16-bit.

``fill_ready`` is 1 only while a response is owed, and every bank's write
queue has room. It is 0 while the core is in reset. In the wide-bank
build no write waits for a bank port, so ``fill_ready`` is 1 whenever a
response is owed.

The DMA channel that serves the block must be reset with ``core_rst_n``,
so that no response is owed after a core reset.

5.3 Output stream
-----------------

A beat holds four cells of one grid row in walk order, the pixel of cell
4n + q in ``pix_data[8q+7:8q]``. A frame gives GRID_WIDTH x GRID_HEIGHT / 4
beats. A cell whose projected point is outside the image by more than two
pixels, or whose depth is below ZMIN, gives pixel 0. Every other cell is
valid and gives the value of the specification's bit-exact algorithm
(section 5 of the specification), clamped to 1 to 255, so that the
correlator, which reads 0 as no data, keeps every valid cell. Release 1.0
clamps to 0 to 255, so a valid cell of a dark area can give 0 there.
``pix_ready`` may be held low for any time. The engine then stops issuing
cells, and no pixel is lost.

5.4 Pass-through
----------------

``trk_out_valid`` and ``trk_out_data`` equal ``trk_in_valid`` and
``trk_in_data`` of exactly two ``core_clk`` cycles before, with no stall
and no reset, whatever the state of either reset.

6 Throughput and latency
========================

6.1 Definitions
---------------

The figures that the testbench reports are defined below, all in
``core_clk`` cycles and measured at the ports.

============================= ==============================================================
Figure                        Definition
============================= ==============================================================
resident_cells_per_cycle      4 x (N - 1) / (t_last - t_first) over the N beats of a frame
                              whose tiles are all resident, with no fill pending and
                              ``pix_ready`` held at 1. Goal at least 1.0
latency_cycles                With the tiles resident, ``pix_ready`` is held low until
                              the engine stops issuing. ``pix_ready`` then rises in cycle
                              t0 and stays at 1. The output runs dry after the buffered
                              beats. latency_cycles is t1 - t0, t1 being the cycle of the
                              next beat. Goal at most 22
sustained_cells_per_cycle     Cells of the descent sequence over the cycles from the
                              first request of its first frame to the last beat of its
                              last frame. Goal at least 0.8
passthrough_cycles            Cycles from a ``trk_in`` beat to its ``trk_out`` copy,
                              exactly 2
============================= ==============================================================

6.2 Strip width rule
--------------------

Software splits a map wider than one strip into grids of one strip each.
With s image pixels per cell and heading theta between the grid's rows
and the image axes, the strip width W is the largest multiple of 4 for which
(W - 1) x s x max(abs(cos theta), abs(sin theta)) + 4 is at most 97. Where
s varies over the grid, its largest value applies. A strip row's windows
then span at most four tile columns (or rows, near 90 and 270 degrees).
Examples: s = 1.0 and theta = 0 give W = 92, s = 0.8 gives 116, and s = 1.1
at 15 degrees gives 88.

6.3 Descent sequence
--------------------

The sustained rate is defined over the sequence of four starts below. The
DMA answers each request 64 cycles after accepting it, or when the previous
response ends if that is later, and then gives one beat a cycle.
``pix_ready`` is 1 except in 1 of 16 cycles at random.

Every start has a 512 x 384 image and uses the terrain patch that start 1
loads, with heights from -150 to 150. U0 and V0 are 0.5 posts, except that
start 2 continues the strip of start 1 from U0 = 28.17 posts. DU is 77/256
posts a cell (60/256 for start 4) and DV is 37/256. PREFETCH is given as
PF_DX, PF_DY and PF_ROWS, as the testbench programs it. The first cell is
the image position (x, y) in pixels of grid cell (0, 0) at height 0, at
three placements against the 32-pixel tile grid. The testbench's workload
run uses the first, its review run the second, and the third is the worst
placement found by a sweep (specification, section 10.8).

===== ============ ===== ======== ========= ============ ============== ============== ============== ===========================
Start Image        s     Heading  Grid      PREFETCH     First cell     First cell     First cell     Notes
                                                         (workload)     (across edges) (worst found)
===== ============ ===== ======== ========= ============ ============== ============== ============== ===========================
1     new (A)      1.0   0        92 x 192  0, 24, 24    64.3, 40.6     64.3, 64.6     76.3, 64.6     Terrain loaded first
2     A, kept      1.0   0        92 x 192  0, 24, 24    156.3, 40.6    156.3, 64.6    168.3, 64.6    Next strip, east of start 1
3     new (B)      1.1   15       84 x 192  -6, 23, 22   120.4, 60.7    116.4, 60.7    150.4, 84.7    New image, tilted
4     new (C)      0.8   90       116 x 192 -24, 0, 30   400.6, 100.3   408.6, 96.3    414.6, 100.3   Rows move along image x
===== ============ ===== ======== ========= ============ ============== ============== ============== ===========================

The sustained rate of each build at the three placements is listed below.
The figure that the block is held to is the one at the worst placement
found.

====================== ================ ================ ================
Build                  Workload         Across edges     Worst found
====================== ================ ================ ================
Released               0.8258           0.8106           0.8071
Wide-bank derivative   0.9415           0.9302           0.9203
====================== ================ ================ ================

Each image fill beat costs the warp one cycle in the released build,
because every window reads port 0 of all eight banks. At s = 1.0 and theta
= 0 a strip of 92 cells uses four tile columns, 128 pixels, so the fill
costs 128 / 92 / 8 = 0.174 cycles a cell and the rate within a strip is at
most 1 / 1.174 = 0.85. Each start also waits for the tiles of its first
grid row, four or eight of them, which the DMA delivers in about 820 to
1,300 cycles, and the terrain load costs about 590 cycles once. The rate
of the sequence is then 0.80 to 0.83.

In the wide-bank build a fill beat costs the warp nothing, because fill
writes and window reads use different bank ports. Within a strip the rate
is then 1.0, and the sequence loses the terrain load, the first grid row
of each start and a few demand misses of the tilted start, so that its
rate is 0.92 to 0.94. ``pix_ready`` low in 1 of 16 cycles costs about
nothing in either build, since the output buffer holds eight beats.

7 Reset
=======

7.1 Minimum length
------------------

Each reset is asserted asynchronously and released in its own clock domain.
Its minimum length is 8 cycles of ``reg_clk`` (320 ns), the slower clock.
That covers the two-stage reset synchronizers of both domains and a full
round trip of the start handshake (about 160 ns). ``core_clk`` need not run
while ``core_rst_n`` is asserted. The core takes its reset state
asynchronously and leaves it only on ``core_clk`` edges after the release.

7.2 Core reset alone
--------------------

A core reset clears the pipeline, the tile slots, the fill queues, the
output buffer and the request channel, marks the terrain invalid and sets
the frame parity to 0, so that the first new image after it has PARITY 1.
It holds ``fill_ready``, ``treq_valid`` and ``pix_valid`` at 0. The register
file, the holding set and PENDING are kept. A start that is pending is taken
once the core is out of reset. A start that the core took less than three
``reg_clk`` cycles before the reset may run again after it. Any other frame
that was running is abandoned and is not restarted. The first start after a
core reset loads the terrain, whatever its LOAD_TERRAIN bit says.

A start accepted at least four ``reg_clk`` cycles before ``core_rst_n`` is
released is taken as soon as the core leaves reset. Its terrain request is
on ``treq_valid`` just after the 28th rising edge of ``core_clk``, counting
the first edge at which ``core_rst_n`` is 1 as the first. The figure is the
sum of the two-stage reset and request synchronizers, the take, the
19-cycle fold and the request register, so a change to any of them changes
it.

7.3 Register-port reset alone
-----------------------------

A register-port reset returns every register to its reset value, clears
PENDING and REFUSED, and holds ``reg_ack`` at 0. A frame in progress
finishes from the shadow registers. A start whose request has already
reached the core is latched there and runs unless a core reset comes
before the core takes it. A start whose request has not reached the core is
dropped. The handshake returns to idle without a transfer. A request still
held when the reset ends is then performed as a new access. While a start
latched by the core still waits to be taken, a new start is refused, so
that its holding set is not overwritten, although PENDING reads 0.

7.4 Both resets
---------------

Both resets together give the state after power-up, except that the holding
set and the memories keep their contents.

8 Conflicts
===========

The outcome wherever requests meet on one address or resource is listed
below.

============================================ ==============================================
Case                                         Outcome
============================================ ==============================================
Fill write and the warp's second read on a   Each bank's weighted round-robin arbiter gives
bank's port 0 in one cycle                   one of them the port. A lone requester is
                                             always granted. The loser retries next cycle.
                                             In the wide-bank build the fill writes on
                                             port 0 and the warp reads on port 1, so
                                             they never meet
Lookup of a slot that is being evicted       Eviction clears the tag one cycle or more
or filled                                    before the first write, and a slot turns
                                             resident only after its last write. A lookup
                                             never hits a slot under fill
Start while busy, no start pending           Accepted, taken when the frame ends
Start while a start is pending               Refused, REFUSED set
Start while the core is in reset             Accepted, taken after the reset
Register write during a frame                Reaches only a later start
Read and write of one register in one        Impossible, one access per handshake
access
Output back-pressure                         The walker stops issuing, nothing is lost
Fill beat with no response owed              Protocol error of the DMA, not accepted
                                             (``fill_ready`` is 0)
Reset in mid-transfer                        Section 7
============================================ ==============================================
