.. ==========================================================================
.. 035_bank_word_clears.rst : proofs of the two clears of the held bank words
.. ==========================================================================

=======================================
035 Clears of the held bank words
=======================================

1 Cause
=======

Each port of an image bank keeps its clock stopped while it would read the
word that it read last, and takes the word from a held register. The
``word_held`` flags of ``rtl/orw_tile_manager.sv`` are cleared by a table
change (``frame_new``, ``issue``, ``first_beat`` or ``fill_done``), by a
bank write (``grant[0]``, the fill's grant) and in test mode. The
verification datasheet, section 8.2, lists two scratch copies of the RTL,
one without the clear by a bank write and one without the clear by a frame
start, that pass every testbench, so no test shows that either clear is
needed.

2 Method
========

Each clear is removed in a copy of the RTL and the copy is proved equal to
the design in function mode by the method of run 034: the miter of run 028,
the memory model of the bank, the window registers that take bank words
only for a valid cell at B, and the filter check that shows that no pixel
depends on other words. The removal is made in one bank at a time, with
that bank modelled, so each clear has eight proofs (``bank-write-N`` and
``frame-start-N`` for bank N). One bank's flags, port clocks, held words
and read data reach no other bank and none of the shared control (the
advance, the grants and the slot table), so the eight proofs together cover
the removal in every bank at once. That step is an argument from the RTL,
not a proof. The edits are listed below.

================ ==========================================================================
Change           Edit of line 311 for bank N, with the select on
================ ==========================================================================
``bank-write``   ``grant[0]`` no longer clears the bank's flags
``frame-start``  The clear takes ``issue | first_beat | fill_done`` in place of
                 ``table_change``, without ``frame_new``
================ ==========================================================================

The lemmas of run 034 are used, and for these changes the terms of
``u_lemma_held`` are also checked in the mutant copy (``LEMMA_BANK_BOTH``),
because the copy keeps held words that the design clears. In the copy
without the frame start clear, the held address may differ from the lookup
of the last tiles after a frame start, but only while no slot is resident:
a frame start leaves every slot of the old frame empty or of another parity,
and the first slot that turns resident after it does so by a fill, whose
last write clears the flags in both copies. A valid cell at B needs all four
tiles resident, so its words are read or held alike in both copies.

For ``bank-write`` the held words of port 1 are checked only while the slot
of the held address is resident (``LEMMA_FILL``), because a held word is
used only then and the copy keeps it past writes to other slots.

3 Result
========

The clear by a frame start is not needed in function mode: all eight
``frame-start`` changes are proved equal to the design. The clear by a bank
write is not settled. The runs were ``make bank-clears`` for the eight
``frame-start`` changes, which passed, and ``make bank-clears BANK_CLEARS=bank-write-4 MUTANT_PDR_BUDGET=900
BANK_CLEARS_DIR=build/verify/bank_write`` for one ``bank-write`` change, on
commit ``880c618``, one thread each. The results are listed below, from
``build/verify/bank_clears`` and ``build/verify/bank_write``.

================ ========== ======================================== ================
Change           Verdict    Proof                                    Time (total)
================ ========== ======================================== ================
frame-start-0    PROVED     k-induction of length 1                  209 s (366 s)
frame-start-1    PROVED     k-induction of length 1                  127 s (263 s)
frame-start-2    PROVED     k-induction of length 1                  132 s (271 s)
frame-start-3    PROVED     k-induction of length 1                  127 s (263 s)
frame-start-4    PROVED     k-induction of length 1                  152 s (287 s)
frame-start-5    PROVED     k-induction of length 1                  228 s (359 s)
frame-start-6    PROVED     k-induction of length 1                  168 s (294 s)
frame-start-7    PROVED     k-induction of length 1                  165 s (282 s)
bank-write-4     UNDECIDED  no proof from k-induction of length 2    146 s, then no
                            (146 s), no answer from reachability     answer (900 s)
                            in 621 s
================ ========== ======================================== ================

Each ``frame-start`` miter copies 13 registers of the bank (its flags, held
words and the model's port registers), reaches the shared window register
and has 8 checks: the window's next value and seven lemmas and pairs
(``u_lemma_held``, ``u_pair_held``, ``u_lemma_used``, ``u_pair_used``,
``u_pair_address``, ``u_lemma_reset`` and ``u_pair_bank_words``). No primary output lies in the change's fan-out, because the
window stops it and the filter check covers the rest. The lines of
``frame-start-0`` are below.

.. code-block:: text

   change frame-start-0: PROVED, 366 s, build/verify/bank_clears/mframe-start-0/round0
     bank models: 0, 275 free values
     filter: pixel and flags stay defined with undefined words outside valid cells
     round 0: 14 registers reached, 13 copied, 8 checks
     round 0: k-induction of length 1 proves every check (209 s)
   [base case 1] Solving problem with 826378 variables and 2207436 clauses..
   [induction step 1] Solving problem with 1639716 variables and 4362711 clauses..
   Induction step proven: SUCCESS!

The ``bank-write`` change is not settled, and the remaining seven banks of
it were not run. The same miter for bank 4 was also given to k-induction of
length 1 by hand with the failing checks shown (``build/try/dbw4``). The
induction step fails at ``u_lemma_used`` in a state in which two resident
slots match the same tile: the bank address then takes the OR of their
numbers, which names a slot that is not resident, and the weakened terms of
``LEMMA_FILL`` say nothing about that word. A proof needs two invariants
that no lemma states yet: that no two resident slots hold the same tile,
and that no fill writes a resident slot. The second rests on the order
queue, the request channel and the write queue. No counterexample was found
and no testbench was written for it.

4 Self-test
===========

``make bank-clears-selftest`` first runs the filter check on a copy of the
filter whose pixel is not cleared for a cell that is not valid, with
k-induction up to length 6. It ends DIFFERENT in 56 s, with a base case of
length 6 in which an undefined word reaches the pixel. It then runs
``bank-clears`` for ``frame-start-4`` with that filter, which ends
UNDECIDED in 26 s because the filter check has no proof, and the target
fails as it should. The lines are below.

.. code-block:: text

   change filter-broken: DIFFERENT, 56 s, build/verify/bank_clears/selftest/filter
   change frame-start-4: UNDECIDED, 26 s, build/verify/bank_clears/selftest/mframe-start-4
     filter: no induction proof of length 3 (.../mframe-start-4/filter/filter.log)
   bank-clears: FAIL, not every clear is proved redundant
   bank-clears-selftest: the broken filter fails as it should

5 Assumed and not proved
========================

The bank model is the assumption about the macro that run 034 states. The
proofs cover function mode only, on the RTL as Yosys reads it, with the
undefined bits of the RTL free in every step. The composition of the eight
proofs of a clear into one for all banks is argued, not proved. The RTL
keeps both clears.
