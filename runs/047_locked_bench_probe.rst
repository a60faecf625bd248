.. ==========================================================================
.. 047_locked_bench_probe.rst : the locked testbench's other runs against the survivors
.. ==========================================================================

===========================================================
047 The locked testbench's other runs against the survivors
===========================================================

1 Question
==========

At a release only the locked testbench counts in the mutant check, and it
catches 24 of 30 in the released build's full draw and 23 of 30 in the
derivative's (runs 045 and 046), against a bar of 26. The testbench file is
locked, but the design file lists the runs that sign-off makes of it, and
the testbench takes arguments that the list does not use: ``+seed=N`` for
the random choices of every test, and the simulator's own
``+verilator+rand+reset+2 +verilator+seed+N`` for a random start, which the
list uses once. This run asks whether some run of the locked testbench with
those arguments catches a survivor. If one did, adding it to the list would
be a better test of the kind that a release counts.

2 Method
========

Each survivor was run on the mutated testbench that the sign-off's mutant
check had built, which switches the mutant on with ``+signoff_mutant=N``
and holds no mutant for a number outside the draw (999 here). For the
released build this was the testbench of the ``--release`` run on
``orw_engine`` (sources of ``3ab9884``), for the derivative that of the
``orw_engine_wide`` run of run 046 (``dda903f``). The RTL, the testbench and
the design files are the same on ``d331236``. A run counts as caught when its
output holds no ``BENCH PASS`` line or holds ``BENCH FAIL``, as the
sign-off reads it, and each run had 60 s. The runs are listed below.

============================ ========================================== ==========
Build, survivors             Runs                                       Count
============================ ========================================== ==========
Released, 5, 12, 18, 21,     each of the 11 tests at ``+seed=1`` to 5   330
23, 26 of the full draw
Released, the same and none  each test from a random start, simulator   462
                             seeds 2 to 7
Released, the same           ``+test=random`` at ``+seed=6`` to 60,     300
                             seeds that fail without a mutant aside
Released, none               ``+test=random`` at ``+seed=1`` to 60      60
Derivative, 4, 11, 16, 24,   each test at ``+seed=1`` to 3 and from a   396
28 and none                  random start, simulator seeds 4 to 6
Derivative, none             ``+test=random`` at ``+seed=1`` to 60      60
============================ ========================================== ==========

3 Results
=========

No run caught any survivor of either build. Mutants 21 and 23 of the
released build stay caught only by the extra testbenches
``orw_victim_tb`` and ``orw_shift_terrain_tb``, which a release does not
count. The run list of the design files is therefore unchanged, and
``signoff run --release`` still fails on the mutant bar.

Without any mutant, ``+test=random`` fails at 6 of the 60 seeds in both
builds: 4, 17, 18, 22, 36 and 43. In each, the first error is the
testbench's own wait for PENDING, which gives up after 4,000 status reads
while an earlier random frame is still running. At seed 36, for example,
frame 0 (a 64 x 10 grid at scale 0.5 over a 388 x 222 image, with 251 tile
requests) took 57,271 cycles, and the wait ended at cycle 38,853. The
testbench then starts the next frame while a start is pending, which
interface 4.1 refuses, and every later frame of the run is checked against
the wrong start: a hang, tiles outside the image or wrong pixels follow.
Both builds fail at the same core cycles, as expected when the failing
timing is that of the testbench's waits and the fill stream. The REFUSED
bit was not read out in these runs, so this cause is read from the first
error and the interface, not shown. The list uses seed 1 only, which
passes.

4 Open
======

* The locked testbench catches 24 of 30 in the released build's full draw
  and 23 of 30 in the derivative's by any of the runs above, so both
  builds fail ``signoff run --release`` on the mutant bar.
* The locked testbench's random test holds only at some seeds: its wait
  for PENDING is shorter than the longest random frames.
