.. ==========================================================================
.. 051_prefetch_region.rst : prefetch of every tile a window reads
.. ==========================================================================

===============================================
051 Prefetch of every tile that a window reads
===============================================

1 Cause
=======

The locked testbench's review run gained the case
``descent_tile_boundaries``, the descent sequence with each start's first
cell moved against the 32-pixel tile grid. On the RTL of release 4.0 it
gave 92,415 cycles, 0.7978 cells a cycle, against the limit of 0.8.

Prefetch requested only the tile that held the point (x_int + PF_DX,
y_int + PF_DY), while the window of a cell there spans x_int - 1 to
x_int + 2. A tile that only a window's edge reached was fetched on demand,
with the walk stopped for a DMA latency and a whole fill: the strip's
outer tile column at every tile row, and the tile row that the last grid
rows reach beyond the last prefetch point. The rows between a start's
first grid row and its first prefetch target were looked at by no row.

2 Changes
=========

The tile manager code that both builds share was changed in two commits,
and a third change was tried and not kept.

* ``82f2cda``: the prefetch region is the window of a cell at the point,
  clamped at the image edges, and in the first grid row it stretches back
  to the cell's own window. Each cell requests the first missing corner
  tile of its region. Rows up to GRID_HEIGHT - PF_ROWS look ahead, one more
  than before. The region takes two registers after T, and the compare of
  PF_ROWS against the grid height now ends in its own register.
* Not kept: a look-ahead along the first grid row, to the window at
  2 o_k - o_0 for the k-th cell while k is below GRID_WIDTH / 2 (o being a
  window origin), with GRID_WIDTH brought to the tile manager. Its tiles
  held slots for PF_ROWS rows and made the tilted start evict tiles that
  its rows read again.
* ``4e23fb8``: only the tiles of the window at the point are marked, so
  that the tile rows which the first row's windows leave are not held for
  PF_ROWS rows, and a demand miss with no empty or stale slot takes a slot
  that only prefetch marks before one that the current or previous grid
  row read (specification 6.3, class 3).

The descent sequence on each RTL is listed below, in cycles and cells a
cycle, at the workload placement, at the placement across tile edges of
the review run and at the worst placement that a sweep found.

==================== ================= ================= ================= ================= ================= =================
RTL                  Released,         Released,         Released,         Derivative,       Derivative,       Derivative,
                     workload          across edges      worst found       workload          across edges      worst found
==================== ================= ================= ================= ================= ================= =================
Release 4.0          90,101, 0.8183    92,415, 0.7978    not swept         80,118, 0.9202    83,070, 0.8875    not swept
``82f2cda``          89,345, 0.8252    91,025, 0.8100    92,926, 0.7934    78,501, 0.9392    79,630, 0.9259    82,001, 0.8991
Look-ahead along     not run           91,083, 0.8095    93,571, 0.7879    not run           79,079, 0.9323    not swept
the row (not kept)                                       (of 51)
``4e23fb8``          89,276, 0.8258    90,953, 0.8106    91,349, 0.8071    78,305, 0.9415    79,258, 0.9302    80,117, 0.9203
==================== ================= ================= ================= ================= ================= =================

With the point-window marks alone, before the new victim class, the
tilted start's rows made two tiles evict each other for several rows at
some placements, and a sweep of start 3 gave 92,542 cycles (0.7967) at
its worst. The new class removed that: the same sweep gave 91,348 (0.8071)
at its worst.

3 Placement sweep
=================

The sweep ran a copy of the locked testbench, outside the repository,
with one test added that runs the sequence of ``descent_tile_boundaries``
(the same DMA, ``pix_ready`` pattern, terrain and KEEP_TILES) and takes the
image size and each start's shift of its first cell from plusargs. Start 2
always takes start 1's shift. Every run had to pass the bench's own pixel
and request checks. The copy and its logs are not committed.

On ``82f2cda`` 8,066 runs on both builds moved each start over one tile
period in steps of 4, then 2 and 1 pixels around the worst points, and
combined the worst shifts, in the 512 x 384 image and in a 1024 x 1024
one. The released build fell below 0.8 in 272 of them. On ``4e23fb8``
558 placements were run on the released build and 450 on the derivative:
start 3 over a whole tile period in steps of 2 (256), each start alone in
steps of 4 or 8 with the workload placement and five worst placements of
earlier sweeps (54), starts 1, 3 and 4 combined around the worst (108,
released build only) and the 35 points around the worst in steps of 1
with four shifts of start 1 (140). No run
failed a check other than the rate, and none fell below 0.8. The worst
placement found is listed below (shifts from the workload placement, and
the first cells that interface 6.3 names).

===== ================ =================== ========================
Start Shift (x, y)     First cell          Note
===== ================ =================== ========================
1     12, 24           76.3, 64.6          dx from 8 to 12 the same
2     12, 24           168.3, 64.6         follows start 1
3     30, 24           150.4, 84.7         30, 23 gives one cycle
                                           more in the released
                                           build
4     14, 0            414.6, 100.3
===== ================ =================== ========================

The released build takes 91,348 cycles there (91,349 with start 3 at
y = 83.7) and the derivative 80,117.

4 Where the cycles go
=====================

A probe bound into the RTL, outside the repository, counted each cycle
from the first request of a start to its last beat as a cell leaving T, a
wait of the cell at T for a tile (by grid row), a cycle in which the fill
took the bank port from a ready cell, the cycle after a wait, or an empty
stage T. The counts add up to the testbench's totals in every case, and
specification 10.8 lists them. On ``4e23fb8`` the first grid row of each
start waits 820 to 1,300 cycles for four or eight tiles, the released
build's fill beats take 10,820 to 11,661 cycles from the warp, and the
only later waits are three or fewer demand misses of 195 to 224 cycles in
start 3.

On ``82f2cda`` the probe showed why the rate fell at some placements: in
starts 1 and 2 across tile edges all eight slots were marked when the
next tile row's prefetch came, so it was refused for 600 cycles and the
windows waited at grid row 30, and in start 3 two tiles evicted each other
for up to six rows.

5 Checks
========

On ``4e23fb8`` every run of the locked testbench passes on both builds,
as do the unit benches (``make unit``) and their selftest (eight of eight
bad inputs caught), the extra benches of both builds (``make sim-extra``),
the four-state runs of both builds and the Murphi models of both builds
(the lookup pipeline model with the region's second register: 10,079,828
states in 501 s for the released build, 3,946,563 for the derivative). The
victim order bench expects 36 requests with the 24th at tile (2, 7), and a
copy of the RTL with mutant 93 applied gives 35 and fails it. The
released unit bench's prefetch case counts the first cell's demand and
prefetch requests together.

``make unit-selftest`` had failed since the shared code moved into include
files: five of its eight bad RTL copies could not find the include files,
and the test-mode edit found no line. Its file lists now name the RTL
folders as include folders, and the test-mode copy takes the macro pin
file in first (``b27754f``).

6 Not run
=========

* The sweep covers shifts within one tile period, in the 512 x 384 and
  1024 x 1024 images only, at one DMA latency and one ``pix_ready``
  pattern. A worse placement than the one found may exist.
* The unit benches do not drive a first grid row with a prefetch vector,
  so the stretched region is exercised only by the locked testbench's
  runs.
* The count of victim-class use over the testbench's runs (verification
  5.6) was not repeated on this RTL.
* The first grid row of each start is still fetched on demand, a tile
  column at a time. It is the largest wait left, 3,833 to 5,080 cycles
  over the sequence at the three placements in both builds.
