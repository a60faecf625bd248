.. ==========================================================================
.. verification.rst : orw_engine testbench, runs and mutant results
.. ==========================================================================

=========================================
orw_engine verification
=========================================

1 Testbench
===========

``tb/orw_tb.sv`` is the self-checking top-level testbench of ``orw_engine``.
It holds one instance of the block, as ``dut``, and drives and reads its
ports alone. It runs in Verilator as the sign-off builds it (``make sim``,
``mk/sim.mk``), one run for each entry of the ``plusargs`` list in
``design.json``. Each case prints ``CASE name PASS`` or ``FAIL``, and a run
ends on ``BENCH PASS`` or ``BENCH FAIL``.

The parts of the testbench are listed below.

======================= ==========================================================================
Part                    Function
======================= ==========================================================================
Register-port master    Four-phase accesses on ``reg_clk``, with a model of every register, its
                        mask, reset value and read data (interface 3)
Reference model         Bit-exact pixel of each cell (specification 5), compared in the borders
                        run with the Python model's vectors in ``tests/cases/model_cells.hex``
DMA model               Answers requests in order after a set latency, with optional jitter and
                        gaps, serves a new noise image at each parity change and terrain by
                        version, and is reset with ``core_rst_n``
Correlator model        Drives ``pix_ready`` in one of seven patterns and checks every beat
                        against the reference model in row order
Pass-through check      Random ``trk_in`` traffic, compared with ``trk_out`` two cycles later
Core-domain monitor     Reset levels of ``fill_ready``, ``treq_valid`` and ``pix_valid``, unknown
                        bits, the valid/ready hold rule on both streams
Register-domain monitor ``reg_ack`` during and after reset, its rise and fall against ``reg_req``
======================= ==========================================================================

Every request is checked as it is accepted. Bits [29:12] must be 0, a
terrain request must have PARITY at 0 and come with no fill owed and no
frame walking the grid, and an image tile must lie inside the image. A
frame may be marked so that a second request of any tile, or any request at
all, fails. A watchdog ends a run after 3,000,000 core cycles, and a frame
that gives no beat for 60,000 cycles fails.

2 Runs
======

The runs of ``design.json`` and what each checks are listed below. The
directed cases named ``r1`` to ``r12`` cover the findings of
``doc/design_review.rst``.

========================================= ==================================================================
Run                                       Cases and checks
========================================= ==================================================================
``+test=workload``                        The descent sequence of interface 6.3 at its workload
                                          placement, with no tile fetched twice in a strip (R8)
``+test=resident``                        A frame with every tile resident and no request, its rate (R7),
                                          and the output latency
``+test=passthrough``                     Pass-through under traffic and under each reset, delay of
                                          exactly two cycles (R3)
``+test=resets_core``                     Core reset in mid-traffic, in mid-tile (R1), during the terrain
                                          load, swept over a start handshake, at random, with the clock
                                          stopped, and the 28th edge from release to the terrain request
``+test=resets_reg``                      Register-port reset in mid-traffic, swept over a start (R4), at
                                          random, and with a start latched by the core
``+test=resets_both``                     Both resets in mid-traffic, swept and at random
``+test=borders``                         Model cross-check, every image edge and corner (R5), tiny and
                                          largest images, depth below ZMIN and over the whole reciprocal
                                          range, posts clamped to the patch
``+test=registers``                       Reset values, the whole address map, ARB_WEIGHT limit, width
                                          rule and minimum grid (R6), refused starts, REFUSED and its
                                          clear, starts during a core reset and writes during a frame (R4)
``+test=review``                          Lone requester at extreme weights (R2), terrain under stalls
                                          (R9), new image at the same pose (R10), refetch after two
                                          frames (S1), a pending start on the last miss (S2), headings
                                          of 90, 180 (R12) and 270 degrees, tiles that go stale when
                                          every grid row ends on a credit stall, prefetch beside the
                                          windows, and the descent sequence with its starts across tile
                                          edges (``descent_tile_boundaries``), which fails below 0.8
``+test=random``                          24 random frames of random geometry, weights, prefetch words,
                                          ready patterns and DMA timing
``+test=resets_both``, random start       The resets_both cases from a random start state of every
                                          register (``+verilator+rand+reset+2 +verilator+seed+3``)
========================================= ==================================================================

The case ``stale_after_row_stalls`` of the review run was added for
mutant 110 (section 5.7). The correlator takes one grid row of beats at a
time (32 cells, scale 2.9, heading 0, no prefetch), so that the walker runs
out of credits at the end of every grid row. The windows span four tile
columns and pass from tile row 1 to tile row 5, and no tile may be fetched
twice.

Two extra testbenches in ``tests/extra/`` drive the same ports, and the
sign-off runs them for its coverage and mutant checks but not at a
release. ``orw_victim_tb.sv`` runs the victim order of section 5.6.
``orw_terrain_edge_tb.sv`` drives terrain positions at and beyond the last
post column and row (specification 4.3 and 5.1) in three frames, with
``pix_ready`` held low for random stretches of 1 to 41 cycles. It compares
all 1,408 pixels with vectors that ``tests/extra/gen_terrain_edge.py`` writes
from the Python model into ``tests/extra/orw_terrain_edge.hex``. The terrain
heights of posts 62, 63 and 0, and of rows 30, 31 and 0, differ by thousands
of units, so a wrong neighbour word moves the projected point by several
pixels. The frames are listed below.

===============  =======  ===============================================  ====================================
Frame            Grid     u above 63.0 posts                               v above 31.0 posts
===============  =======  ===============================================  ====================================
``sweep``        32 x 24  63.145 to 63.895, then 64.145 to 67.895          31.043 to 31.980, then 32.168 and
                          (clamped), in steps of 0.25                      32.355
``last_cell``    32 x 16  63.031 to 63.969 in steps of 1/32                31.0625 to 31.9375
``far_beyond``   16 x 8   63.996, then 67.992 to 123.938                   31.172 to 31.953, then 32.344 to
                                                                           33.516
===============  =======  ===============================================  ====================================

With ``ui1`` or ``vi1`` left unclamped in a scratch copy of the RTL, this
testbench failed with 598 and 717 pixel errors, and the ``posts_clamped``
case of the borders run with 20 and 60.

3 Figures
=========

The figures are defined in interface 6.1. The values that the runs gave on
the RTL of run 051 are listed below. The review run's descent across tile
edges gives 73,728 cells in 90,953 cycles there (0.8106), and the worst
placement found by the sweep of run 051 gives 0.8071 (interface 6.3).

============================= ============ ========== ================
Figure                        Run          Value      Goal
============================= ============ ========== ================
sustained_cells_per_cycle     workload     0.8258     at least 0.8
cycles                        workload     89,276     (descent span)
descent_start_ns              workload     2,668      (marker)
descent_end_ns                workload     1,119,308  (marker)
resident_cells_per_cycle      resident     1.0000     at least 1.0
latency_cycles                resident     22         at most 22
passthrough_cycles            passthrough  2          exactly 2
============================= ============ ========== ================

The eleven runs take 5.2 s of simulation by the sign-off's measure
(``rtl_simulation_s``) and 6.2 s of wall time, against the limit of 40 s.
The new case adds about 0.4 s to the review run.

4 Mutant results
================

4.1 Runs
--------

In release 2.0 the mutant check of both sign-off configurations also runs
the extra testbench of section 5.6. In run 019 it caught 26 of 30 in the
full draw and 19 of 20 in the control draw (95%, or 90% by the main
testbench alone, which is what binds at a release). The survivors are 5,
10, 18 and 26 in the full draw and 90 in the control draw.

The extra testbench of section 5.4 was then added, and the mutant check of
``signoff/orw_engine.toml`` was run again on the release 2.0 RTL with
``signoff run signoff/orw_engine.toml --only mutants --out build/so_mutants``.
It passed with 27 of 30 caught in the full draw (90%) and 19 of 20 in the
control draw (95%). The main testbench alone catches 86.7% and 90.0%. The
draw is unchanged, mutant 18 is now caught by the new testbench, and the
survivors are 5, 10 and 26 in the full draw and 90 in the control draw. The
mutant check of ``signoff/orw_engine_90.toml`` was not run again. It reads
the same extra testbenches.

Release 2.1 changes the RTL of the SRAM wrappers, the height unit and the
tile manager, and the sign-off draws its mutants again from the changed
expressions. In the release 2.1 build (run 026) it caught 27 of 30 in the
full draw and 18 of 20 in the control draw, 26 of 30 and 17 of 20 by the
main testbench alone, with the SRAMs simulated on the strict models of
section 8. The survivors are 5, 10 and 26 in the full draw, as before, and
91 and 92 in the control draw. Mutant 92 is the earlier 90
(``rtl/orw_out_pack.sv:89``) under a new number. Mutant 6, new in this
draw, holds ``u_tiles.g_bank[5].clocked[0]`` at 1, so that bank's lower
word is taken from the macro after a skipped read. The bench's own SRAM
models keep their read data while the clock is stopped, so no run told it
apart on them (first build of 2.1). On the strict models the main testbench
fails it in the workload, random and review runs. Mutant 91 holds the clock
enable of bank 4's port 1 at 1. The port then reads the word again in every
cycle, and where the design would take the held word the mutant reads the
same word from the macro, so only the power changes. The sign-off's proof
cuts the macros out, so their read data is free there and cannot show it.
Run 034 gives the proof a memory model of the bank (section 5.9). Its
make target ended UNDECIDED in the budget of 1,800 s, and a hand run of the
same miter proved it by k-induction, so it is reported as undecided
(section 5.8).

Release 4.0 moves the tile manager's shared code into include files, and
the sign-off draws the released build's mutants again from the moved
expressions; its netlist is unchanged. In run 046 the check caught 26 of 30
in the full draw and passed, and in the ``--release`` run on
``orw_engine`` the main testbench alone caught 24 of 30, two short of the
bar: the survivors are 5, 12, 18 and 26, and 21 (``cell_fresh`` held at 1)
and 23 (H1's port 0 chip select held active) are caught only by the extra
testbenches ``orw_victim_tb`` and ``orw_shift_terrain_tb``. Run 047 ran the
main testbench against those six with the arguments that it takes and the
design file does not use: every test at ``+seed=1`` to 5, every test from
six random simulator starts, and the random test at seeds 6 to 60. None
caught any of them, so the run list is unchanged. The same runs showed
that the random test fails without any mutant at 6 of 60 seeds (4, 17, 18,
22, 36 and 43), in both builds: its wait for PENDING gives up after 4,000
status reads on a long random frame, and the next start, which interface
4.1 refuses while one is pending, is then expected to run. The design file
runs seed 1, which passes.

The mutant run of release 1.0, described in the rest of this section, was
made on the working tree with the command below, into its own folder.

.. code-block:: sh

   signoff run signoff/orw_engine.toml --only mutants --out build/h_mut/so_mutants

Its results by draw are listed below. A mutant proved equivalent or set
aside is replaced in the draw, and a run that hangs counts as caught.

========= ===== ========== ========= ====== ========= ========
Draw      Rows  Replaced   Counted   Caught Survived  Bar
========= ===== ========== ========= ====== ========= ========
all       31    1          30        26     4         26 of 30
control   23    3          20        18     2         14 of 20
========= ===== ========== ========= ====== ========= ========

In the control draw, 17 mutants fail a run and mutant 101 hangs a run.
Mutant 110 is now caught by the review run. The survivors are 5, 10, 18
and 26 in the full draw and 90 and 93 in the control draw.

With no mutant on, every run passes. The check of the design, bench and
coverage was run with
``signoff run signoff/orw_engine.toml --only design,bench,coverage --out build/h_mut/so_bench``.
All 11 runs pass, lines are covered at 100% (832 of 832) and branches at
99.4% (324 of 326).

4.2 Mutants applied by hand
---------------------------

Each survivor was also applied by hand to a copy of the RTL in
``build/h_mut/rtl_mNUMBER`` and the whole bench was run on it with
``+verilator+rand+reset+1``, as the sign-off runs mutants. Mutant 110
(``if (t_cell)`` made ``if (1'b1)`` at ``rtl/orw_tile_manager.sv:363``)
fails the review run in Verilator with the line below. The project's
four-state simulator reports the same eleven tiles.

.. code-block:: text

   ERROR core cycle 62523 (781544000): frame 16 (row stalls) fetches tile column 1 row 3 twice

The sign-off run logs the same line for mutant 110
(``build/h_mut/so_mutants/mutants/runs/110.log``). The other six pass every
run.

5 Survivors
===========

5.1 Summary
-----------

Every survivor of the previous full run is listed below with its outcome.
Each argument assumes function mode, with ``test_mode`` held at 0.
Interface 2 and the integration notes make it static, and the sign-off
holds it at 0 for the inserted scan. The proofs of section 5.8 hold
``test_mode`` and ``scan_en`` at 0 as well, so they cover function mode
only. The equivalence checker's proofs ended undecided, and the induction
proofs of run 028 prove mutants 5, 10 and 26 equivalent. The proof of
mutant 91 of the release 3.0 control draw with a model of its bank
(run 034) is undecided by its target.

===== ======================= ============================================ =====================================
No.   Module, line            Change                                       Outcome
===== ======================= ============================================ =====================================
5     orw_engine, 288         ``~t_cell`` stuck at 1 in ``pipe_empty``     Proved equivalent in function mode
                                                                           (5.2, 5.8)
10    orw_grid_walker, 122    ``frame_active`` decodes LOAD in place of    Proved equivalent in function mode
                              FRAME_START                                  (5.3, 5.8)
18    orw_sram_512x32, 21     Port 0 chip select of ``u_height.u_h1``      Caught, extra testbench
                              stuck active                                 ``orw_shift_terrain_tb`` (5.4)
26    orw_tile_request, 197   ``treq_slot[2]`` cleared at a terrain        Proved equivalent in function mode
                              request                                      (5.5, 5.8)
90    orw_out_pack, 84        ``out_empty`` reduced to                     Argued equivalent, not proved (5.2,
                              ``!resampler_busy``                          5.8)
91    orw_tile_manager, 303   Port 1 clock enable of bank 4 stuck at 1     Undecided by the target, proved by a
                                                                           hand run of the same miter (5.8, 5.9)
93    orw_tile_manager, 401   A demand into slot 2 keeps the slot's        Survives, distinguishable only
                              prefetch mark                                through open victim choices (5.6)
110   orw_tile_manager, 364   ``usage_row`` also takes the row of a        Caught, review
                              bubble at T                                  ``stale_after_row_stalls`` (5.7)
===== ======================= ============================================ =====================================

The invariants used in 5.2 to 5.5 were also put as monitors into a copy
of the RTL (``build/h_mut/rtl_inv``). None fired in any of the eleven
runs. That supports the arguments but proves nothing beyond those runs. The
sign-off's own proofs stopped at eight frames without an answer, and the
equivalence checker found no answer within its budget. Run 028 proves the
invariants of 5.2, 5.3 and 5.5 by induction, together with mutants 5, 10
and 26 (section 5.8).

5.2 Frame end terms (5 and 90)
------------------------------

``pipe_empty`` and ``out_empty`` are read only by the walker's
``frame_end``, the product of ``beats_done``, ``tiles_idle``, ``out_empty``
and ``pipe_empty``, which acts only in state DRAIN. ``beats_done`` is set
when the last of the frame's GRID_WIDTH x GRID_HEIGHT / 4 beats is
transferred and is cleared only in the next FRAME_START. Each cell of the
frame belongs to exactly one of those beats, the stages never reorder
cells, and the walker issues cells only in WALK. While ``beats_done`` is 1,
no cell is therefore at H or T and none is in F, the output buffer is
empty, and ``lane`` is 0, because the last beat closed on lane 3. The
dropped terms are 1 in every cycle in which the others are, so
``frame_end`` and every later state are unchanged. A core reset clears all
of these registers together.

The assumption on ``test_mode`` matters here. With ``test_mode`` at 1 the
clock gates are open, so the stages load on every edge even while T stalls,
and the cells that reach the output no longer match the beats counted.

The equivalence checker found no relation between the registers of mutant
and design, because the dropped terms are redundant only in reachable
states. Run 028 proves mutant 5 equivalent in function mode (section 5.8).
Its invariants count the cells between the walker and the beats taken, so
that no stage from H1 to F holds a cell and ``lane`` is 0 while
``beats_done`` is 1 in DRAIN. Mutant 90 of the release 2.0 draw, 92 in the
release 2.1 draw, was not given to that proof and stays argued and not
proved.

5.3 Frame activity (10)
-----------------------

``frame_active`` is read only by the tile manager, which clears the
row-use flags and the prefetch marks while it is 0. The mutant differs in
LOAD, where it is 1, and in FRAME_START, where it is 0. LOAD always follows
at least one cycle of IDLE, in which both clear these registers. In LOAD
and FRAME_START no cell is at T and no candidate is held, since the walker
issues only in WALK and the previous frame ended with ``tiles_idle``, which
needs the candidate and prefetch registers empty. The flags and marks
therefore hold 0 whether they are cleared or kept, and no register takes
another value.

The equivalence checker did not find the invariant that the row-use flags
and prefetch marks are 0 in LOAD and FRAME_START. Run 028 proves that
invariant, together with the empty stages and tile request between frames
on which it rests, and proves the mutant equivalent in function mode
(section 5.8).

5.4 Terrain chip select (18)
----------------------------

With ``test_mode`` at 0 the chip select differs only in cycles in which
``port0_enable`` is 0. ``port0_write`` is ``terrain_write``, which is part
of ``port0_enable``, so in those cycles the mutant makes an extra read of H1
and never a write, and the patch is unchanged. The read data of port 0 is
used only through ``read_posts`` while ``returned`` is 1, which is the cycle
after a cycle with ``read`` at 1, when the chip select is active in both.
The capture register loads only then, and the port 1 collision rule of the
macro concerns writes alone.

With ``test_mode`` at 1 the change is real. Port 0 of H1 is selected in
shift mode, against specification 4.1 and 7.3, and a terrain beat in flight
is written. The equivalence checker cannot prove the mutant even with
``test_mode`` at 0, because it compares the macros at their pins and sees
the extra read as a difference at ``csb0`` of ``u_height.u_h1.u_macro``
(section 5.8).

The extra testbench ``tests/extra/orw_shift_terrain_tb.sv``
(``[[extra_bench]]`` of the sign-off) catches the mutant in shift mode. It
runs the first frame of the terrain-edge vectors three times, with the grid
moved onto post rows 12 to 17. The first run loads the patch. The second
loads it again, but terrain beats 192 to 287, which hold those rows, come
inverted while ``test_mode`` is 1, from 16 beats before them to 16 beats
after (``scan_en`` stays 0). The third loads the inverted rows in function
mode. The second frame must give exactly the pixels of the first, because
no chip select may be active in shift mode, and the third must differ, so
that the frame is seen to read those rows. The testbench leaves function
mode during a terrain load, which the integration rules forbid in use. It
judges only the contents of the terrain memories, through the frame that
follows. On the RTL it passes with the line below, and on mutant 18 the
sign-off's run of section 4.1 fails it with the line after it.

.. code-block:: text

   PASS shift_terrain: 192 beats a frame, 96 beats of rows 12 to 17 in mode shift, 759 pixels read them
   ERROR core cycle 6478 (80981000): 706 pixels change after terrain beats in mode shift, expected none

5.5 Slot of a terrain request (26)
----------------------------------

``treq_slot`` reaches only the order queue, whose head slot is used through
``queue_push`` and ``first_beat`` alone. Both are gated by the head's
terrain flag, so the slot of a terrain order is never read. An image order
is pushed only after the issue that made it, which loads all three bits of
``treq_slot``, and the slot cannot change between that issue and the push,
because both a new issue and a terrain request need ``treq_valid`` at 0.
``treq_data`` itself is not changed. Interface 5.1 gives it no slot field,
bits [29:12] are 0, and a terrain request is ``0x8000_0000`` in both.

``treq_slot[2]`` differs between mutant and design after a terrain request,
and equivalence rests on the relation that the two agree wherever an image
order is held. The equivalence checker did not find that relation. Run 028
gives ``treq_slot`` and the slot fields of the order queue a copy in each
design, proves that the copies agree in the request and in every queue
entry that holds an image order, and proves the mutant equivalent in
function mode (section 5.8).

5.6 Prefetch mark of slot 2 (93)
--------------------------------

The mutant keeps the prefetch mark of slot 2 when a demand request takes
that slot, where specification 6.3 clears it. A demand can take a marked
slot only in victim classes 3 and 4, when no slot is empty or stale. On
the RTL before run 051, whose only class after the stale one was class 4,
a debug copy counted 510 slot assignments over the eleven runs of the
testbench, and none was of that class. The count was not repeated on the
present RTL.

A port sequence does tell the mutant apart. In a case after a core reset
(grid 4 x 131, scale 3.0, heading 0, image 128 x 2048, relief 0, PREFETCH
``0x41FF_8020``, so PF_ROWS 65, PF_DY -8 and PF_DX 32), the design makes 36
requests and the mutant 35. The design's 24th request, ``0x4000_01C2``
(tile column 2, row 7), goes into slot 2, which holds a tile taken by a
third-class demand in grid row 51, and the mutant never makes it.

Release 2.0 fixes that order in specification 6.3 and 6.4, as the RTL has
always chosen: the lowest-index slot of the first class that has one. The
expected requests then follow from the specification, and the extra
testbench ``tests/extra/orw_victim_tb.sv`` (``[[extra_bench]]`` of the
sign-off) runs the case above with cell (0, 0) at image pixel (30.5, 38.5)
and the DMA answering after 64 cycles. In that geometry grid row 51 is the
first whose windows reach tile row 6, grid rows 65 and 66 are the only
ones that prefetch tile row 7, the windows lie across tile columns 0 and 1
and the prefetch regions reach column 2. The bench checks 36 requests with
the 24th at ``0x4000_01C2``, 131 beats, no pixel 0 and the end of the
frame. On the RTL of run 051 it passes, and on a copy of that RTL with
mutant 93 applied by hand it fails as below. The origins from x 23.5 to
31.5 and y 37.5 to 39.5 and the DMA latencies of 16 to 128 cycles were
swept only on the single-tile prefetch rule before run 051.

.. code-block:: text

   ERROR core cycle 6485 (81069000): 35 requests, expected 36
   ERROR core cycle 6485 (81069000): request 24 is 0x40000200, expected 0x400001c2 (tile column 2, row 7)

5.7 Row of a bubble at T (110)
------------------------------

The mutant lets ``usage_row`` follow stage T in every cycle, also when T
holds a bubble. When the walker runs out of credits at the end of a grid
row, the next bubble carries the following row, so the first cell of that
row sees no row change. The row-use flags then never shift, no tile goes
stale, and each row that crosses into a new tile row evicts, in the third
class, tiles that the same row still needs. The review case
``stale_after_row_stalls`` gives that stall at every row end, and the mutant
fetches eleven tiles twice where the specification's stale rule allows no
second fetch.

5.8 Equivalence proofs
----------------------

Each survivor was given to the equivalence checker with the command below,
which takes the mutant numbers and the sign-off's mutants folder, so that it
serves a later draw as well. ``RELEASE_2_0`` is the build folder of the
release 2.0 run (run 022). It runs the synthesis tool and the equivalence
checker of the tool notes.

.. code-block:: sh

   make -j2 mutant-proofs MUTANTS="5 10 18 26 90" MUTANTS_DIR=RELEASE_2_0/signoff/orw_engine/mutants

A mutant is built from the sign-off's mutated design (``mutated.v`` of the
mutants folder) with its select fixed on, and the unmutated design is the
same file with every select off. The mutant is synthesized with every
register kept under its name, and its netlist is proved twice: against the
mutant itself, which shows that synthesis kept the change, and against the
unmutated design, which is the claim. Both proofs start from the two resets
and hold ``test_mode`` and ``scan_en`` at 0, so a pass would cover function
mode only. Each start of the netlist from reset must act as a start of the
design, and the macros are compared at their pins. The budget is 600 s a
proof. The target prints one line for each mutant and fails unless every
one is PROVED.

The RTL was not taken as the reference, because its registers are named
otherwise than those of the mutated design. A first trial against it left
4,774 registers unpaired and ended undecided (``build/try``).

The results are listed below, from ``build/verify/mutant_proofs/mNUMBER``.
Every netlist was proved equal to its mutant (exit 0).

====== ============ ================================================================
No.    Result       Outcome of the proof against the design
====== ============ ================================================================
5      UNDECIDED    No relation between the registers found in the budget (529 s)
10     UNDECIDED    The same, at 517 s
18     NOT PROVED   A difference at pin ``csb0`` of the 2 KB macro
26     UNDECIDED    The same as 5, at 528 s
90     UNDECIDED    The same as 5, at 530 s
====== ============ ================================================================

An undecided proof is not evidence of equivalence. The checker also left
mutants 1 and 2 undecided in trials of 300 s (``build/try``), and mutant 12
in a first self-test run of 600 s, although the testbench catches all three.
It reaches neither the invariants of 5.2, 5.3 and 5.5 nor differences that
need a long run of inputs. Mutant 18 fails at the macro pin, and the
testbench of 5.4 settles it.

``make mutant-proofs-selftest`` runs the same steps on mutant 17, which holds
``trk_out_valid`` at 1 and which the testbench catches. Its netlist is proved
equal to the mutant, the proof against the design finds a difference at
``trk_out_valid``, and ``mutant-proofs`` fails
on it, as it should (``build/verify/mutant_selftest``).

Mutants 5, 10 and 26 were then proved with another method in run 028, with
the command below. Open tools stand in for the equivalence checker at this
step, because the checker was seen to fail at it.

.. code-block:: sh

   make -j3 mutant-pdr MUTANT_PDR="5 10 26" MUTANT_PDR_MUTANTS=RELEASE_2_1/signoff/orw_engine/mutants

Each mutant is applied to a copy of the RTL at the site that the sign-off's
table names, and the design and the mutant form a miter on one clock, in
which each clock has a free edge in every step and both resets are asserted
in the first. The registers outside the mutant's fan-out are shared by both
copies, and each shared register that the fan-out reaches must take the same
next value in both. The SRAM read data is a free input shared by both
copies, and every access of a macro in the fan-out must agree, though none
lies in the fan-out of these three. The invariants of sections 5.2, 5.3 and
5.5 are written as lemmas and checked in every step with the rest, so the
proof shows them and assumes none. The proof tries k-induction and then
property-directed reachability, with a budget of 1,800 s a mutant, and
``make mutant-pdr`` fails unless every mutant is PROVED. The results are
listed below, from ``build/verify/mutant_pdr``.

====== ========== ============================================================
No.    Result     Proof
====== ========== ============================================================
5      PROVED     k-induction of length 1 with 24 lemmas, 11 s (57 s in all)
10     PROVED     k-induction of length 1 with 26 lemmas, 13 s (62 s in all)
26     PROVED     k-induction of length 1 with 9 lemmas on slots copied in
                  each design, 7 s (54 s in all)
====== ========== ============================================================

The proofs cover function mode on the RTL. The edits of the RTL follow the
sign-off's table and were not proved equal to the sign-off's mutated design.
``make mutant-pdr-selftest`` runs mutant 9, which the register run of the
testbench catches. The proof finds it DIFFERENT, with a trace that writes
the pose term at 0x12 and reads 0x1A, and ``mutant-pdr`` fails on it.

Mutant 91 was proved in run 034 with the command below, with the macro of
bank 4 modelled as section 5.9 describes. ``MUTANTS_3_0`` is a folder whose
``mutants.csv`` holds the row of mutant 91 of the release 3.0 sign-off.

.. code-block:: sh

   make mutant-pdr MUTANT_PDR=91 MUTANT_PDR_MUTANTS=MUTANTS_3_0

Both runs of the target ended UNDECIDED after 1,800 s: k-induction was
stopped at its limit (1,500 s, then 1,700 s with
``MUTANT_PDR_OPTIONS="--induction-budget 1700"``) while it solved the
induction step of length 1. The same miter, with the same 7 copied
registers and 13 checks, built by hand before the sources were committed,
was proved by k-induction of length 1 in about 8 minutes
(``build/try/g91``). That run is not the target's, so the verdict stays
UNDECIDED and 91 is not in ``MUTANT_PDR``. The results are listed below.

====== ========== ============================================================
No.    Result     Proof
====== ========== ============================================================
91     UNDECIDED  k-induction stopped at 1,500 s and 1,684 s in the induction
                  step of length 1; a hand run of the same miter proved it
                  by k-induction of length 1
====== ========== ============================================================

5.9 Proofs with a bank model
----------------------------

In a proof with a bank model, the macro of the listed bank is a memory of
1024 words of 8 bits in the proof's copy of the RTL
(``scripts/mutant_bank_model.sv``), and the other macros stay cut out. The
model follows the strict models of section 8.1. Each port registers its
inputs on the rising edge of its own clock, and its read data is the
addressed word until the next core clock edge. Port 0 writes on the core
clock edge at which its chip select and write enable are active, and a
lemma shows that its clock runs at every such edge. The read data is
undefined after an edge with the chip select inactive, after a port 0 write,
after a port 1 read of the word that port 0 writes on the same edge, and
after the next core clock edge. Undefined data is a free value in every
step, drawn separately for the design and the mutant. These rules are an
assumption about the macro, taken from the strict models and not from the
macro's own views.

Bank words that no valid cell uses may differ between the copies, and they
would reach the filter's multipliers, where k-induction cannot show two
copies equal in the budget (a first form of run 034 had no answer after
1,500 s). The window registers therefore take the bank words only for a
valid cell at B in both copies, and a separate check shows that this
changes no output. It runs the filter with every bank word undefined (X) in
each cycle without a valid cell at B, and proves by k-induction of length 3,
with undefined values modelled, that the pixel and the cell flags are
always defined. An undefined input that leaves an output defined cannot
change it, so no pixel depends on those words. The check is part of every
proof with a bank model. The lemmas (``LEMMA_BANK`` and ``LEMMA_USE`` in
``scripts/mutant_lemmas.svh``) state that a held word equals the memory at
the address that its port read last, that this address is the one that the
last tiles and sums look up, and that the words of a valid cell at B come
from a valid read or an equal held word, at the same address in both copies.
Run 034 lists them. With a bank model the bits that the RTL leaves
undefined are free in every step, the same in both copies, rather than 0.

6 Scope
=======

The two sign-off runs of section 4.1 were made on the working tree, and
the whole bench was run on hand-applied copies of all seven survivors.
The review run was also run in the project's four-state simulator, on the
design and on mutant 110.

Not run were the gate-level runs, the rest of the sign-off, other draws of
mutants (``--seed``) and the mutant check of the 90 MHz configuration after
the testbench of section 5.4 was added. The equivalence proofs of mutants 5,
10, 26 and 90 were run and not decided. The induction proofs of run 028
prove 5, 10 and 26 in function mode. The target of run 034 leaves 91
undecided, though a hand run of its miter proved it under the bank model
of section 5.9, and the argument for 90 stays unproved.
No run of the main testbench reaches a demand eviction of the third victim
class or shift mode. The extra testbenches of sections 5.4 and 5.6 do, and
the sign-off's mutant check runs them with the main testbench, but not at a
release.

7 Pixel range and identifier
============================

The pixel rule and the identifier of release 1.1 are part of the RTL, the
model and the testbench since release 2.0, and the run ``+test=pixel_range``
is one of the bench's runs. The run holds ``pix_ready`` low in bursts for its
first two frames and at random in the third, with gaps and jitter on the
DMA, and checks every beat against the model. Its cases are listed below.

========================== ===================================================================
Case                       Setup and check
========================== ===================================================================
``id_value``               ID reads 0x4F525702, before a frame and again in mid-frame
``range_phase_zero``       64 x 64 grid at one pixel a cell on whole-pixel positions, so that
                           image values 0, 1 and 255 reach the output unfiltered
``range_overshoot_edges``  64 x 48 grid at fractional phases, whose overshoot falls below 0 and
                           above 255, with the left columns and top rows outside the image
``range_depth``            32 x 40 grid whose depth falls below ZMIN from row 14 and to 0 or
                           less from row 32
``range_classes_reached``  Prints the checked cells of each class below and fails where one
                           is 0
========================== ===================================================================

The bench classes each checked cell by the model's value before the clamp.
The counts of the run are listed below, the same for seeds 1 to 5, since the
pixel values do not depend on the seed.

========================================= ==========
Class                                     Cells
========================================= ==========
Depth at or below 0, gives 0              256
Depth below ZMIN, gives 0                 576
Outside the image, gives 0                952
Value below 0, gives 1                    8
Value exactly 0, gives 1                  11
Value exactly 1                           17
Value above 255, gives 255                11
Other valid cells                         6,617
========================================= ==========

When the change was made (release 1.1, run 015), the run failed on the 1.0
RTL with 21 errors, the first of them below, and on a copy of the 1.1 RTL
that gives 1 to invalid cells as well with 1,784 errors, which are the 952,
576 and 256 invalid cells.

.. code-block:: text

   ERROR core cycle 79 (988000): block identifier: address 0x03 reads 0x4f525701, expected 0x4f525702
   ERROR core cycle 2262 (28281000): frame 0 (phase zero) cell (26,7): pixel 0x00, expected 0x01

The counts of the four edge classes are small (8 to 17 cells) and rest on a
fixed image. A change of the views or of the image order could move them,
and the run would then fail on a count of 0, not pass.

The mutants of the 2.0 RTL, which equals that of 1.1, are drawn and run by
each sign-off configuration. The draw is the one of section 4.1, and it leaves
the same survivors (5, 10, 18 and 26 in the full draw, 90 and 93 in the
control draw). No mutant falls in the lines of the 1.1 change, so the floor
and the identifier rest on ``pixel_range`` and on equivalence, not on
mutants.

8 SRAM port clocks
==================

8.1 Strict read data
--------------------

Each SRAM port has its own clock gate, and a port's clock stays stopped
when it would read the word that it read last. The macro's read data is
valid for one cycle only, but the bench's SRAM models keep their read data
while their clock is stopped, so ``make sim`` passes a design that reads a
stopped port. ``make sim-strict`` (``mk/strict.mk``) therefore runs the main
testbench and every extra testbench on strict models of the two macros in
``tests/strict/``. They are derived from the bench's models, and their read
data turns to a pseudo-random word one core clock period and 1 ns after the
edge that read it, unless the port's own clock has risen again. The period
is the run's own ``+period_ns``, so the models need no reference to the
bench's clock and serve the extra benches and the netlist runs as well. The
sign-off's ``[[macro]]`` entries name the same models, so its bench, gate
simulation, coverage and mutant checks run on them too. The main testbench
runs ``workload``, ``resident``, ``random``, ``review``,
``resets_core``, ``resets_both`` (also from a random start state, as in
``design.json``) and ``borders``.

``make sim-strict-selftest`` writes a copy of the tile manager and the height
unit with ``tests/strict/gen_stopped_port_rtl.py``, in which the bank words
and the terrain posts come straight from the macros, also after a stopped
port clock. It passes only when the strict runs fail on that copy with the
bench's own pixel errors. ``make sim-extra`` runs the extra testbenches of
the sign-off configuration in Verilator on the bench's models.

The results on the RTL with the port clock gates are listed below, from
``make sim``, ``make sim-extra``, ``make sim-strict`` and
``make sim-strict-selftest`` (folders ``build/sim``, ``build/extra``,
``build/strict`` and ``build/strict/selftest``).

==================================  =================  =================  =========================
Run                                 Bench models       Strict models      Strict, copy that reads
                                                                          stopped ports
==================================  =================  =================  =========================
Main testbench, 12 runs             all pass           \-                 \-
Main testbench, the 8 runs above    all pass           all pass           all 8 fail
``orw_victim_tb``                   pass               pass               pass
``orw_terrain_edge_tb``             pass               pass               fail
``orw_port_clock_tb``               pass               pass               fail (7,540 pixel errors)
==================================  =================  =================  =========================

With the strict models the workload run gives the same figures as with the
bench's models (sustained 0.8258, 89,276 cycles on the RTL of run 051), as
do the resident run (1.0000, latency 22 cycles). The strict models draw their undefined words
from a generator of their own, so the bench's random stimulus is not moved.
The victim testbench checks tile requests and not pixels, so it passes on
the broken copy. On that copy, every run also passes with the bench's
models, which is the case the strict run exists for. The first error of
the workload run is the following.

.. code-block:: text

   ERROR core cycle 1368 (17106000): frame 0 (descent 1) cell (1,0): pixel 0x23, expected 0x2a

An earlier draft of the change, which took its data from stopped ports and
relied on the models holding it, was applied to a scratch copy of the RTL
of the previous commit and run the same way. It fails all eight strict
runs of the main testbench and ``orw_port_clock_tb`` (8,369 pixel errors),
and passes ``orw_port_clock_tb`` on the bench's models.

8.2 Port clock testbench
------------------------

``tests/extra/orw_port_clock_tb.sv`` drives the block through its ports
alone, shares ``orw_extra_bench.svh`` with the other extra testbenches, and
is an ``[[extra_bench]]`` of the sign-off, so its coverage and mutant checks
run it. It checks every output beat against vectors that
``tests/extra/gen_port_clock.py`` writes from the reference model into
``tests/extra/orw_port_clock.hex``. Every frame is a 32 x 24 grid on a
96 x 96 image, with three terrains and two noise images, and every cell is
valid. The DMA answers after 64 cycles and holds back one beat in eight.
Most frames are chained: the first cell has exactly the pose and terrain
position of the last cell of the frame before, so the same posts and, on
the same terrain, the same window, tiles and phases. Across all frames, 168
to 720 of the 767 cells after the first read the same terrain words as the
cell before, and 394 to 590 read the same words of bank 0. The frames are
listed below.

=====================  ==============================================  ======================================
Frame                  Start                                           ``pix_ready`` and event
=====================  ==============================================  ======================================
``first_load``         Terrain 0, image 0                              Random drops of 1 to 40 cycles
``beat_phases``        Kept tiles, written while the frame before      Dropped 0 to 3 cycles after a beat at
                       runs, chained                                   full rate, for 1 to 23 cycles
``long_stall``         Kept tiles, chained                             Low for 10,500 cycles at beat 96
``idle_kept``          3,000 idle cycles, kept tiles, no terrain       High
                       load, chained
``idle_terrain``       3,000 idle cycles, kept tiles, terrain 1        Random drops
                       loaded, chained (same posts, new heights)
``new_image``          2,500 idle cycles, image 1, chained             Phase sweep
``core_reset``         Kept tiles, chained                             Low for 3,000 cycles from beat 80, a
                                                                       320 ns core reset 1,000 cycles in
``after_core_reset``   No LOAD_TERRAIN, terrain 2 loaded all the same  Phase sweep
                       (interface 7.2), image 0
``reg_reset``          Kept tiles, chained                             320 ns register-port reset at beat 96
``both_resets``        Kept tiles, chained                             Low for 2,000 cycles from beat 100,
                                                                       both resets 666 cycles in
``after_both_resets``  No LOAD_TERRAIN, terrain 0 loaded, image 1      Random drops
``test_mode``          Kept tiles, chained                             Low from beat 60, ``test_mode`` for
                                                                       600 cycles with ``scan_en`` toggling
                                                                       and random ``scan_in``, then a core
                                                                       reset
``after_test_mode``    Terrain 1 loaded, image 0                       Phase sweep
=====================  ==============================================  ======================================

The frames with a core reset are abandoned, and their beats up to the reset
are checked. The bench also checks the terrain requests of each frame, the
hold of a valid beat, and ``pix_valid``, ``treq_valid`` and ``fill_ready``
at 0 in core reset, and it fails if any of the four drop offsets was made
fewer than six times. In ``make sim-extra`` and ``make sim-strict`` it
prints the line below (47,225 core cycles, 0.3 s of simulation).

.. code-block:: text

   PASS port_clock: 13 frames, 3 abandoned, 8648 pixels checked, drops at offsets 0 to 3: 33 33 32 32, longest pix_ready low 10500 cycles, 47225 core cycles

Scratch copies of the RTL, each with one change, were run on this testbench
and on the whole main testbench (folders ``build/scratch/final_NAME`` and
``build/scratch/NAME/sim``). The results are listed below.

========================================  ====================  ====================  ==================
Copy                                      Port clock bench,     Port clock bench,     Main testbench,
                                          bench models          strict models         bench models
========================================  ====================  ====================  ==================
Posts and bank words straight from the    pass                  fail, 7,540 errors    12 of 12 pass
macros (the selftest's copy)
Terrain posts kept past a terrain write   fail, 4 errors        fail, 4 errors        12 of 12 pass
Bank word kept past a bank write          pass                  pass                  12 of 12 pass
Bank word kept past a frame start         pass                  pass                  12 of 12 pass
========================================  ====================  ====================  ==================

The copy that keeps its posts past a terrain write fails in the frame
``idle_terrain``, whose first four cells take the posts of the old terrain.
No run of the main testbench starts a terrain load at the post position of
the last read, so it passes.

.. code-block:: text

   ERROR core cycle 23163 (289544000): frame 4 cell (0,0): pixel 0xff, model 0xfd

The two bank copies pass every run. A lookup never hits a slot under fill,
and in both copies a slot change and the first and last beat of a fill
still clear the held word, so the word that such a copy keeps appears to be
the word still in the bank. Run 035 takes both copies to the proofs of
section 5.9, with the clear removed from one bank at a time and that bank
modelled, and the RTL keeps both clears.

The clear by a frame start is not needed in function mode, under the bank
model of section 5.9. For each of the eight banks, the copy without it is
proved equal to the design by k-induction of length 1 in 127 to 228 s
(``make bank-clears``, run 035). A frame start leaves no
slot resident, since it empties the slots of the new parity and the others
belong to the old one, and the first slot that turns resident after it does
so at the last write of a fill, which clears the flags in both copies. A
valid cell at B needs all four of its tiles resident, so it never takes a
word that the copy kept past a frame start. Each bank's flags, port clocks
and held words reach no other bank and no shared control, so the eight
proofs cover the removal in all banks at once. That step is argued from
the RTL.

The clear by a bank write is not settled. In the copy without it, a held
word stays right only while no fill writes its slot. That rests on an
invariant of the order queue, the request channel and the write queue,
that no fill writes a slot that is resident, and on another, that no two
resident slots hold the same tile. No lemma states them, and the proof for
bank 4 ended UNDECIDED in its budget of 900 s (run 035). No counterexample
was found either, and no testbench was written for it.

8.3 Not covered
---------------

The RTL has no scan chains, so the test mode case checks only that a core
reset brings the block back, and scan shift and capture with every gate
open rest on the netlist's scan-shift run. The clear of the word-held
flags by a frame start is proved not needed in function mode (section 8.2).
The clear by a bank write is neither shown to be needed by a test nor
proved redundant, and the RTL keeps both. The timing of the gate enables is judged by the sign-off's timing
checks and listed by ``make report-clock-tree``.

9 Unit testbenches
==================

9.1 Benches
-----------

Each tile manager has a unit testbench in ``tests/unit/`` that drives the
stage T record, the fill stream, the request channel, the frame inputs and
``test_mode`` of the module directly. ``make unit`` runs both in the
simulator and ends on a count of passed and failed benches. The two benches
share the port declarations, the DMA beat and the scenario steps of
``orw_tile_unit_device.svh`` and ``orw_tile_unit_tasks.svh``. They are
listed below.

================================  ======================  ======================================
Bench                             Unit and memory model   Checks
================================  ======================  ======================================
``orw_tile_manager_tb.sv``        ``orw_tile_manager``,   Bank data of every window at stage B,
                                  the bench's 1024 x 8    request counts of misses, eviction and
                                  models                  prefetch, the frame-start drops, the
                                                          terrain patch
``orw_tile_manager_wide_tb.sv``   ``orw_tile_manager_``   The items of the list below, with
                                  ``wide``, the kit's     every tap pixel compared with a
                                  32 x 256 model          reference of the tile contents
================================  ======================  ======================================

The wide-bank bench follows specification sections 10.2 to 10.6, with
sections 3, 4, 6 and 7.3 for the rules that stay. Every rule below is
checked in every cycle, and a single departure fails the run. It checks the
following.

* Every window that reaches the resampler. The window registers are formed
  from ``bank_rdata0`` and ``bank_rdata1`` as ``orw_bicubic`` loads them,
  and the pixel that each of the 16 taps selects through ``b_sel_x`` and
  ``b_sel_y`` must equal the reference pixel at (ox + sel_x, oy + sel_y),
  for random tap selects. The register layout of 10.4 (row y mod 4, byte
  x mod 4), ``b_rot_x`` and ``b_rot_y`` at 0 and the select offsets are
  checked as well.
* Every alignment. A sweep of 2,704 windows over four tiles covers every
  ox mod 32 and oy mod 32, so every ox mod 8 with every oy mod 4, windows
  across a tile edge in x, in y and in both, and ox mod 32 = 28.
* Every fill write, seen by a probe bound to each macro. Beat k must write
  pair (k / 4) mod 4 at word {slot, k / 16, k mod 4}, the low half into
  the even bank and the high half into the odd one, with every mask bit
  set, one edge after it is accepted, and port 0 must clock for nothing
  else. The probe learns each macro's bank from these writes.
* Stage T. ``advance`` must be 1 exactly when T holds no valid cell, or
  when all window tiles are resident and the cell did not miss in the
  previous cycle.
* The port-1 clock of every bank. The bench keeps each bank's flag, the
  row and column sums of its last read, and one window-tiles register that
  every warp read loads. A warp read is a cycle with a valid cell at T that
  did not miss in the previous cycle, the cycle of a miss included. Port 1
  must clock exactly when a warp read uses the bank's group and the flag is
  clear or the tiles or sums differ. A write to the bank, a change of the
  slot table and test mode clear the flag. A warp read that leaves the bank
  out clears it when the window's tiles change and keeps it otherwise.
* The port-1 chip select and address. A clocked port must have its chip
  select active exactly when the tile that the bank reads is resident, and
  its word address must be that of 10.3, with the tile's slot when the
  chip select is active. Until a fill write has named every bank, the
  clocks and chip selects of the unnamed banks are checked by count.
* Both ports of one bank in one edge. A write and a read with both chip
  selects active must never address the same word.
* Directed windows of the held-word rules, with the exact count of port-1
  clocks for each: one window three times, the next byte, the next row and
  an aligned window of the same groups (10 clocks), banks left out with the
  same tiles (0 clocks), with the tiles changed and changed back (12), the
  sequence ox = 5, 8, 9 (4), one window held while a prefetch request
  changes the slot table (8), and a window read before and after a core
  reset (16, the first 8 in the miss cycle).
* Fills beside reads. A prefetched fill is written while each beat's cell
  reads the same word address of another slot. A refill of the slot
  evicted while the cell in stage B reads its old tile must write slot 0
  (victim order of 6.3), and the first write of any fill must come at
  least three edges after the last read of its slot.
* ``fill_ready`` in every cycle, 1 whenever a response is owed and 0 in
  core reset, and the edge at which a waiting cell leaves T, the second
  after the edge that writes the tile's last word.
* The frame-start drops of 6.5 and 10.5. A fill owed at two frame starts
  has its 128 beats accepted and written nowhere, and its tile is fetched
  again. A frame start while the last beat sits in the write register lets
  that write happen, and a cell of the new frame that needs the tile misses.
* Core reset. ``fill_ready``, ``treq_valid`` and ``b_cell`` are 0 and
  neither port of any bank clocks in reset, also when the reset arrives
  with a beat in the write register, and every flag is clear after it.
  The first access after a reset in the middle of a fill misses and
  fetches the tile again.
* Test mode. A phase of 30 cycles with windows read and a fill under way
  is left through a core reset, as 7.3 requires. Both ports of every bank
  must clock in every edge of it with both chip selects inactive.
* ARB_WEIGHT. The same run from a core reset is recorded at weights 0, 16
  and 31 and with a weight drawn in every cycle, and every output of the
  module and every macro port clock must match the run at 0 in every
  cycle.

The ports do not show the edge at which a request takes its slot, so the
bench reads the slot table (the state and tag of each slot and the frame's
parity) from the unit by name. It uses the table for the flag clears and
the residency of each bank's tile, and checks it against the ports: the
table must change at every frame start and at the edge of every fill's
last write. Where the specification leaves the order open, the bench takes
a clear to win over a read at the same edge, and counts a port-1 clock
with an inactive chip select as a read of the flag and sums. The second
reading cannot change a clock, because the tile's fill changes the slot
table before the waiting cell reads again.

9.2 Results
-----------

The figures of ``make unit`` on commit ``ac27d61`` are listed below (logs
``build/unit/unit_release.log`` and ``build/unit/unit_wide.log``). Both
benches ran in about 6 s.

==============================================  ==============  ===============
Figure                                          Released bench  Wide-bank bench
==============================================  ==============  ===============
Verdict                                         TEST PASSED     UNIT PASS
Checks                                          not counted     5,886,582
Valid cells checked at stage B                  6,337           11,112
Fill beats accepted, dropped at a frame start   142,080, 0      195,427, 128
Port-0 writes                                   \-              389,508
Port-1 clocks, bank reads from a held word      \-              68,862, 17,314
Port-1 clocks in a miss cycle, of them with     \-              9,900, 8,441
the chip select inactive
Flags cleared by a write, a table change, a     \-              158, 10,264, 36
core reset
Held words kept past a read that left the       \-              4, 8,047
bank out, lost by a change of tiles
Write beside a port-1 read on one bank, of the  \-              630, 141
same word address in another slot
Write beside a port-1 clock with the chip       \-              26
select inactive
Resets with a beat in the write register        \-              2
Test mode: port clocks, beats in the write      \-              248 and 248,
register, warp reads                                            31, 31
Core cycles                                     about 168,000   227,783
==============================================  ==============  ===============

``make unit-selftest`` runs the benches on eight bad inputs and passes only
if each run fails by the bench's own verdict. It passed on the same
commit, with the first failure of each run listed below.

======================  ===========================================  ==========================================
Run                     Bad input                                    First failure
======================  ===========================================  ==========================================
``release_address``     Released tile manager, low column bit of     Bank data of window (30, 30), cycle 531
                        the port-1 address inverted
``wide_reference``      Reference of the neighbouring column         Tap (0, 0) of window (8, 8), cycle 148
``wide_fill``           DMA inverting one pixel in eight of the      Tap (0, 0) of window (8, 8), cycle 148
                        first image
``wide_key``            Port-1 compare without the row sum           Bank 0 clocked for window (54, 50), cycle
                                                                     3,274
``wide_chip_select``    Port-1 chip select without the tile's        Chip selects of the unnamed banks in the
                        residency                                    first miss, cycle 8
``wide_skipped``        Flag of a bank left out kept over a change   Bank 0 stopped for window (5, 45), cycle
                        of tiles                                     3,711
``wide_reset``          Flags kept over the core reset               Bank 0 stopped for window (5, 45), cycle
                                                                     3,733
``wide_test_mode``      Port-0 chip select active in test mode       Chip select of probe 2, cycle 8,278
======================  ===========================================  ==========================================

9.3 Derivative on strict SRAM models
------------------------------------

``make sim-strict-wide`` runs the chosen tests of the main testbench and
every extra testbench of section 8.1 in Verilator on the derivative's RTL,
built with the defines of ``design_wide.json``, with the strict models of
``tests/strict/`` in place of the bench's (folder ``build/strict_wide``).
The strict model of the 32 x 256 macro gives read data for one cycle only,
as the strict models of section 8.1 do. ``make sim-strict-wide-selftest``
runs the same on a copy of ``orw_tile_manager_wide`` whose bank words come
straight from the macros, also for a held word whose port clock stayed
stopped, and passes only when the main testbench fails with pixel errors.
The results on commit ``7c80862`` are listed below.

==================================  =================  =========================
Run                                 Strict models      Strict, copy that reads
                                                       stopped ports
==================================  =================  =========================
Main testbench, the 8 runs of 8.1   all pass           all 8 fail
``orw_victim_tb``                   pass               pass
``orw_terrain_edge_tb``             pass               fail (1,251 errors)
``orw_port_clock_tb``               pass               fail (7,651 pixel errors)
``orw_shift_terrain_tb``            pass               fail (1 error)
==================================  =================  =========================

The workload run on the strict models gives a sustained rate of 0.9415
cells a cycle over 78,305 cycles on the RTL of run 051, and the resident
run 1.0000 with a latency of 22 cycles. The victim testbench checks tile requests and not
pixels, so it passes on the broken copy. The first error of the workload
run on that copy is the following.

.. code-block:: text

   ERROR core cycle 1172 (14656000): frame 0 (descent 1) cell (2,0): pixel 0x2b, expected 0x77

9.4 Not covered
---------------

The benches leave the following unchecked.

* The held word's data in the unit bench. The kit's model keeps its read
  data until the next port clock, so a held word taken from the macro in
  place of the word register gives the same pixel there. The strict runs
  of 9.3 cover it at the block.
* The flag clear of test mode on its own. The core reset that must follow
  test mode clears every flag as well, so the bench cannot tell them apart.
* A port-1 clock in core reset with a valid cell at T. The bench takes the
  cell off T in the instant that the reset is asserted.
* A request held on ``treq`` at a frame start, and the terrain rules beyond
  one patch of 512 beats.
* The RTL's own assertions, which the simulator's four-state run options
  drop. The unit benches run in the simulator only, not in Verilator.
* The derivative's main testbench on the bench's own models (``make
  sim-wide``) and its four runs that ``make sim-strict`` leaves out
  (``passthrough``, ``resets_reg``, ``registers`` and ``pixel_range``),
  which were not run for this section.

9.5 Derivative mutants
----------------------

The mutant check of ``signoff/orw_engine_wide.toml`` catches 25 of 30 in
the full draw, against the bar of 26, and 18 of 20 in the control draw
(run 045). By the main testbench alone, which binds at a release, it
catches 23 of 30 and 17 of 20. The survivors and their verdicts are listed
below.

=========== ================================================================
Survivors   Verdict
=========== ================================================================
4, 11, 92   The released build's frame-end and frame-activity mutants at the
            same lines, with the arguments of 5.2 and 5.3. Not shown in mode
            ``func``, and mode ``shift`` leaves the pipeline undefined
16, 28, 90  Port 1 clocks on every warp read in place of a held word. The
            word read again equals the held one, so only power changes
24          ``reset_done`` never reset. The core reset clears every valid bit
            on its level, so no port sequence from zeros or a reset shows it
=========== ================================================================

Mutant 24 shows only from a simulator start in which the internal core
reset is low from the first instant and a stale valid cell waits at T. The
extra testbench ``tests/extra/orw_reset_start_tb.sv``, which the
derivative's sign-off file lists, resets the block from twelve random start
states and requires its ports to stay idle for 2,000 cycles with no start
written (interface 7.2). It passes on the RTL and fails on a copy without
the reset of ``reset_done`` (``make sim-extra-wide-selftest``), but none of
its twelve starts reaches that state on the sign-off's mutated netlist, so
the count is unchanged. Run 047 also ran the main testbench against the
derivative's survivors 4, 11, 16, 24 and 28 with every test at seeds 1 to 3
and from three random simulator starts, and none was caught. ``make sim-extra`` now also runs the derivative's
extra testbenches on the derivative's RTL (``make sim-extra-wide``).
