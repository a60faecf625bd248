.. ==========================================================================
.. 045_wide_mutants.rst : surviving mutants of the wide-bank derivative
.. ==========================================================================

=======================================
045 Mutants of the wide-bank derivative
=======================================

1 Cause
=======

The mutant check of the wide-bank sign-off fails on its full draw. It was
run on commit ``6b40da0`` with the command below, in about 270 s.

.. code-block:: sh

   signoff run signoff/orw_engine_wide.toml --only mutants -j 4 --out build/so_mut_before

.. code-block:: text

   FAIL  mutants      3 of 4 items passed, 270 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release

The control draw passes with 18 of 20 caught against its bar of 14. The
survivors are 4, 11, 16, 24 and 28 in the full draw and 90 and 92 in the
control draw, the same as in the CI table of the derivative.

2 Survivors
===========

Each survivor was read against the RTL and the specification, to decide
whether some sequence at the ports, from a start of zeros or from a reset,
makes an output differ in some cycle. The verdicts are listed below.

===== ====================================== ======================================================
No.   Change                                 Verdict
===== ====================================== ======================================================
4     ``~t_cell`` stuck at 1 in              Not shown in mode ``func``. Same RTL and argument as
      ``pipe_empty``                         the released build's mutant 5 (verification 5.2)
11    ``frame_active`` decodes LOAD in       Not shown in mode ``func``. Same RTL and argument as
      place of FRAME_START                   the released build's mutant 10 (verification 5.3)
16    ``fill_done`` stuck at 1 in            Power only, every warp read clocks port 1
      ``table_change``
24    ``reset_done`` never reset             Not shown from zeros or a reset. Shown only from a
                                             simulator start with the core reset low from the
                                             first instant
28    ``test_mode`` stuck at 1 in the        Power only, as 16
      held-word clear
90    Row-sum compare stuck at 0 in          Power only, as 16
      ``read_clock_enable``
92    ``out_empty`` reduced to               Not shown in mode ``func``. Same RTL and argument as
      ``!resampler_busy``                    the released build's ``out_empty`` mutant
                                             (verification 5.2), argued and not proved
===== ====================================== ======================================================

Mutants 16, 28 and 90 each remove the held word of port 1. Mutants 16 and
28 clear every ``word_held`` flag in every cycle, and mutant 90 makes the
compare fail, so in all three the port clock runs on every warp read of a
used group (``warp_request & group_used``). ``table_change`` and the
compare feed only the flag and the clock enable. The design holds a word
only where the flag is set and the window tiles, the pair's row sum and the
bank's column sum equal those of the port's last read. The flag is cleared
by every write to the bank and every change of the slot table, so the
tile's slot stays resident and the held word equals the macro's word at
that address. The mutant reads that word again and takes the same data,
in the same cycle in which the design takes its held word. A read can
never meet a write of the same word, because the fill writes only a slot
that is requested or filling (specification 10.6). No output therefore
changes, only the port clocks. The sign-off's proof cuts the macros out,
so their read data is free there and it cannot show this.

Mutant 24 drops the asynchronous reset of ``reset_done``, which then turns
1 at the first clock edge and stays there. ``advance`` is forced high by
``~reset_done`` and also by ``~t_cell``. A core reset clears ``t_cell`` and
every stage valid bit asynchronously on its level, so ``advance`` is 1
through every reset and the edge after it in both copies, and from a start
of zeros ``reset_done`` is 0 in both. The flop exists for the simulator. In
Verilator an asynchronous reset acts on its falling edge, and an internal
core reset that is low from the first instant has none. A stale valid cell
at T with a missing tile then keeps every stage gate shut through the
reset, and the design relies on ``reset_done`` to open them.

Mutants 4, 11 and 92 change the same lines of the same files as the
released build's mutants 5 and 10 of release 2.1 and its ``out_empty``
mutant (90 in release 2.0, 92 in release 2.1). The first two were proved
equivalent in mode ``func`` in run 028, and the third was argued only. The walker, the
output packer and the slot-use logic are the same, and the derivative's
stage T keeps cells in order and loses none, so the arguments of
verification 5.2 and 5.3 hold. The induction proofs of run 028 were made on
the released RTL and were not run on the derivative. With ``test_mode`` at
1 the clock gates are open and the stages load on every edge, so these
mutants can change outputs in mode ``shift``. Specification 7.3 leaves
every pipeline register arbitrary there and requires a core reset before
function resumes, so no expected value exists to test against.

3 Testbench for random starts
=============================

No survivor can be shown by a port sequence from zeros or a reset, so no
testbench was written for one. For mutant 24 the extra testbench
``tests/extra/orw_reset_start_tb.sv`` was added to the derivative's
sign-off file. It applies the reset of the other extra testbenches from
twelve random start states (``+verilator+rand+reset+2`` with seeds 1 to
12) and requires ``treq_valid``, ``pix_valid`` and ``fill_ready`` to stay 0
for 2,000 core cycles with no start written, and STATUS to read 0
(interface 7.2). Each run takes about 0.01 s. On the RTL it passes at
every seed (``make sim-extra-wide EXTRA_TOPS=orw_reset_start_tb``).

On a copy of the RTL whose reset sets ``reset_done`` to 1
(``make sim-extra-wide-selftest``), it fails at seed 12 with the line
below, and at seed 6 by the RTL's assertion ``window_inside_image``.

.. code-block:: text

   ERROR core cycle 50 (631000): fill_ready with no request made

The sign-off draws its start states from its own mutated netlist, and none
of the twelve seeds gave such a start there. On that netlist's bench
program (``mutants/bench5`` of the run below), seeds 1 to 200 caught the
mutant at seeds 60, 64, 100 and 148 alone, against about one seed in twelve
on the RTL. Seeds were not chosen to match that program, because any change
to the netlist draws the start states anew.

4 Result
========

The check was run again after the testbench was added, on the sources of
commit ``caa337e``, with
``signoff run signoff/orw_engine_wide.toml --only mutants -j 4 --out build/so_mut_after``
(282 s). Every verdict is unchanged, and the check still fails. The counts
of both runs are listed below. The second figure of each is the count by the
main testbench alone, which is what binds at ``signoff run --release``.

========== ============ ================== ================== ========
Draw       Counted      Before, all runs   After, all runs    Bar
                        (main alone)       (main alone)
========== ============ ================== ================== ========
all        30           25 (23)            25 (23)            26
control    20           18 (17)            18 (17)            14
========== ============ ================== ================== ========

The extra testbenches catch mutants 19 (``orw_victim_tb``) and 21
(``orw_shift_terrain_tb``) in the full draw and 94 (``orw_victim_tb``) in
the control draw, in both runs. Mutant 3 of the full draw and 97 of the
control draw are proved equivalent, and 93 is set aside by rule.

5 Not checked
=============

The full draw stays one short of its bar. Mutants 16, 28 and 90 need a
proof with a memory model of the bank, as run 034 made for the released
build's mutant 91, and mutants 4, 11 and 92 need the induction proofs of
run 028 on the derivative's RTL. Neither was run, and neither would change
the sign-off's count, which takes only its own proofs. The arguments of
section 2 were not checked by monitors or proofs on the derivative. The
whole of ``make sim-extra``, ``make sim-strict-wide`` and the check on
``signoff/orw_engine_wide_90.toml`` were not run. The verdicts assume mode
``func``, with ``test_mode`` and ``scan_en`` at 0.
