.. ==========================================================================
.. 034_mutant_91.rst : induction proof of mutant 91 with a bank model
.. ==========================================================================

=======================================
034 Proof of mutant 91
=======================================

1 Cause
=======

Mutant 91 of the control draw holds ``port1_clock_enable`` of bank 4 at 1
(``rtl/orw_tile_manager.sv``, line 303). The net drives the port 1 clock
gate of the bank, the ``clocked`` flag and the ``word_held`` flag, so the
mutant reads the macro in every cycle and always takes the macro's word.
The verification datasheet, section 4.1, argued it equivalent but did not
prove it. The method of run 028 cuts the macros out and makes their read
data a free input that both copies share. That cannot tell a held word from
a word read again, so a proof needs a model of what the bank returns.

2 Method
========

The method is that of run 028 (``scripts/mutant_pdr.py``, Yosys 0.69 with
read_slang, k-induction by ``sat -tempinduct``), with three additions.

The macro of bank 4 becomes a memory model in the proof's copy of the RTL
(``scripts/mutant_bank_model.sv``). It holds 1024 words of 8 bits, written
from port 0 on the core clock edge at which the chip select and write enable
are active, and each port registers its inputs on the rising edge of its own
clock. The read data is the addressed word from that edge to the next core
clock edge. After an edge with the chip select inactive, after a port 0
write, after a port 1 read of the word that port 0 writes on the same edge,
and after the next core clock edge, the read data is undefined and is a free
value in each step, drawn separately for the design and the mutant. These
rules follow the strict models of the datasheet's section 8.1. The other
seven banks and the terrain macros stay cut out as in run 028.

The window registers of the filter take the bank words only for a valid
cell at B (``b_cell`` and ``b_ok``) in both copies of the proof, so that
words that no pixel uses stay out of the multipliers. A separate check shows
that this changes no output. It runs the filter (``rtl/orw_bicubic.sv``)
with every bank word undefined (X) in each cycle without a valid cell at B,
all else defined, and proves by k-induction of length 3, with undefined
values modelled (``sat -enable_undef``), that the pixel and the cell flags
are always defined and that the data of each stage is defined while its
``stage_ok`` bit is 1 (``scripts/mutant_filter.sv``). An X-valued input
that leaves an output defined cannot change it, so no pixel depends on the
bank words of a cycle without a valid cell. A held window is a word of the
bank rotated as a read word would be, which X covers.

The lemmas of ``LEMMA_BANK`` and ``LEMMA_USE`` in
``scripts/mutant_lemmas.svh`` are checked in every step of the design copy,
and the terms of ``u_lemma_used`` also in the mutant copy. They are listed
below.

======================== ==================================================================
Lemma                    Holds in every step
======================== ==================================================================
``u_lemma_held``         A port 0 read of the last cycle is valid. With its held flag set,
                         a port 1 read of the last cycle is valid, and a held word equals
                         the model's word at the address the port read last. That address
                         is the one that the last tiles and sums look up on the slot table
                         as it stands, or no slot is resident. Port 0's clock runs at
                         every selected write.
``u_lemma_reset``        No cell is at T in the cycle after a core reset
``u_lemma_used``         For a valid cell at B, each port's word is a valid read or a held
                         word equal to the model's word (also for the mutant)
``u_pair_address``       For a valid cell at B, both copies' ports hold the same address
``u_pair_port0``         Both copies hold the same port 0 flags of bank 4
``u_pair_bank_words``    For a valid cell at B, both copies give the same bank words
======================== ==================================================================

The first run was ``make mutant-pdr MUTANT_PDR=91
MUTANT_PDR_MUTANTS=build/verify/mutants`` on commit ``880c618``, with the
budget of 1,800 s and one thread. The second was the same on commit
``1585d69`` with ``MUTANT_PDR_OPTIONS="--induction-budget 1700"``, which
lets k-induction take 1,700 s of the budget. The sign-off's mutants folder
of the release 3.0 build had no ``mutants.csv`` for the 46% outline, and
the compact outline's table was removed by a later sign-off run in that
folder while this run was prepared. The rows of mutants 5, 9 and 91 were
therefore copied, as the compact outline's release 3.0 table listed them,
into ``build/verify/mutants/mutants.csv``. Both outlines' mutant checks read
the same mutated design (``mutated.v`` is the same file).

3 Result
========

Mutant 91 is not proved by the target in its budget. Both runs ended
UNDECIDED. The filter check passed in each, and the miter copies 7
registers of bank 4 (its flags, its port 1 held word and the model's port 1
registers) and has 13 checks. The lines of the first run are below.

.. code-block:: text

   mutant 91: UNDECIDED, 1800 s, build/verify/mutant_pdr_first/m91
     bank models: 4, 275 free values
     filter: pixel and flags stay defined with undefined words outside valid cells
     round 0: 13 registers reached, 7 copied, 13 checks
     round 0: k-induction of length 2 gave no proof (1500 s)
     no answer from the engine in 156 s (status 'snl_UNK 2 unknown', frame 2, ...)
   [base case 1] Solving problem with 768864 variables and 2051341 clauses..
   [induction step 1] Solving problem with 1524720 variables and 4050644 clauses..

In both runs k-induction was stopped at its limit (1,500 s, then 1,700 s)
while it solved the induction step of length 1, and the line "of length 2"
means only that no proof came. The second run stopped k-induction after
1,684 s and left reachability 1 s (``build/verify/mutant_pdr/m91``).

The same miter, with the same 7 copied registers and 13 checks, was built
by hand from the sources shortly before commit ``880c618``
(``build/try/g91``), with the window registers edited in the same way and
the filter check run on its own. Given to k-induction of length 1 alone, it
gave the lines below in about 8 minutes, on a machine that other jobs
loaded less. That run is not the target's, and the verdict of mutant 91
stays UNDECIDED. 91 is not added to ``MUTANT_PDR``.

.. code-block:: text

   [base case 1] Solving problem with 768846 variables and 2051293 clauses..
   [induction step 1] Solving problem with 1524684 variables and 4050548 clauses..
   Induction step proven: SUCCESS!

A first form of the proof copied the filter stages (window, products and
sums) with a pair lemma on each under its ``stage_ok`` bit, and its
induction step had no answer in 1,500 s (``build/try/d91``), because it has
to show two copies of each multiplier equal. That led to the window edit
and the filter check.

4 Self-test
===========

``make mutant-pdr-selftest MUTANT_PDR_MUTANTS=build/verify/mutants`` was
run on commit ``880c618``. Mutant 9, which the testbench's register run
catches, ends DIFFERENT in 327 s with the trace of run 028 (``reg_rdata``
differs in step 6), and ``mutant-pdr`` fails on it. The steps that are new
here, the bank model and the filter check, are tested by
``make bank-clears-selftest`` (run 035), in which a filter that passes an
invalid cell's pixel ends DIFFERENT and fails the proof that takes it.

5 Assumed and not proved
========================

Mutant 91 stays undecided by its target. Only the hand run of the same
miter proved it, and it is not in ``MUTANT_PDR``.

The bank model is an assumption about the macro: the rules of section 2,
those of the strict models, were not derived from the macro's own views.
The proof covers function mode only, with ``test_mode`` and ``scan_en`` at
0, on the RTL as Yosys reads it. The mutant is an edit of the RTL at the
site of the sign-off's table, which was read from the table and not proved
equal to the sign-off's mutated netlist. Timing and glitches are not
modelled, and each clock gate is taken to keep its enable steady while its
clock is low. The filter check rests on Yosys's model of undefined values,
which passes an X through every arithmetic cell. The sign-off's mutant check
was not run again.
