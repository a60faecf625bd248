.. ==========================================================================
.. 028_mutant_proofs.rst : induction proofs of mutants 5, 10 and 26
.. ==========================================================================

=======================================
028 Proofs of mutants 5, 10 and 26
=======================================

1 Cause
=======

The mutant check of release 2.1 (runs 026 and 027) leaves mutants 5, 10 and
26 of the full draw surviving. The verification datasheet, sections 5.2, 5.3
and 5.5, argues each of them equivalent to the design in function mode. The
equivalence checker's proofs of section 5.8 ended undecided after 517 to
529 s each, because each mutant differs from the design only in states that
are never reached, and the checker found no invariant that excludes them.

2 Method
========

Open tools stand in for this step, because the equivalence checker was seen
to fail at it. Yosys 0.69 reads the RTL with its read_slang front end and
proves by k-induction (``sat -tempinduct``), and ABC proves by
property-directed reachability (``pdr``). The run is ``make mutant-pdr`` with
the release 2.1 mutants (``MUTANT_PDR_MUTANTS`` set to the sign-off's
mutants folder of the release 2.1 build), on commit ``2126d3e``.

Each mutant is applied to a copy of the RTL at the file, line and expression
that the sign-off's mutant table names, and the script stops if the table
names another site. The mutated value is chosen by the output of a black
box, so that the mutation's fan-out can be traced in the flattened design.
The edits are listed below.

====== ================================ ==================================================
No.    Site                             Edit with the select on
====== ================================ ==================================================
5      ``orw_engine.sv``, line 288      ``~t_cell`` replaced by 1 in ``pipe_empty``
10     ``orw_grid_walker.sv``, line 122 ``state[2]`` inverted in ``state == FRAME_START``
                                        of ``frame_active``
26     ``orw_tile_request.sv``, line    ``treq_slot[2]`` cleared when ``terrain_send``
       197                              loads the request
====== ================================ ==================================================

The miter holds the design and the mutant on one clock. A step of the miter
is a set of rising edges that come together, and ``core_clk`` and
``reg_clk`` become free inputs that say whether their clock has an edge in
the step, so every order of the two clocks is covered. A clock gate becomes
the enable of the registers behind it, taken before the edge, and an
asynchronous reset acts in the step in which it is asserted. ``test_mode``
and ``scan_en`` are held at 0. Every register starts from a free value that
both copies share, both resets are asserted in the first step, and the
resets are free inputs after it.

Registers outside the fan-out of the select are shared by both copies. A
register that the fan-out reaches is shared as well unless it is listed for
a copy, and the miter then checks that its next value, and its value under
reset, is the same in both copies. A primary output that the fan-out reaches
must be the same in both copies. The SRAM macros are cut out. The read data
of each port is a free input that both copies share, and each clock edge,
chip select, write enable, mask, address and write data of a macro in the
fan-out must agree, so that both copies read the same data. No macro input
lies in the fan-out of mutants 5, 10 or 26.

The invariants that the arguments of the datasheet use are written as
lemmas into the miter, each checked in every step like the other checks,
so a proof proves the lemmas together with the mutant and assumes none of
them. The lemmas are listed below.

======================== ========= =================================================================
Lemma                    Mutants   Holds in every step
======================== ========= =================================================================
``u_lemma_count``        5, 10     In WALK and DRAIN, 4 x beat column + cells ahead = rows apart x
                                   width + column, where the cells ahead are 4 x held beats, the lane
                                   and the cells in the 17 stages from H1 to F
``u_lemma_rows``         5, 10     In WALK and DRAIN the walker is at most 8 grid rows ahead of the
                                   beats taken
``u_lemma_walk``         5, 10     In WALK the walker is inside the frame, no beat row is ahead of it
                                   and ``beats_done`` is 0
``u_lemma_drain``        5, 10     In DRAIN the walker stands at column 0 of the row after the last
``u_lemma_beat``         5, 10     The beat position is inside the frame, or after its last row once
                                   ``beats_done`` is 1
``u_lemma_empty``        5, 10     Outside WALK and DRAIN no stage holds a cell and the lane and held
                                   beats are 0
``u_lemma_credits``      5, 10     Credits + cells ahead = 32
``g_lemma_last`` (17)    5, 10     A stage that holds the last cell of the frame is in DRAIN with
                                   every earlier stage empty
``u_lemma_candidate``    10        Outside WALK and DRAIN the tile request holds no candidate and no
                                   prefetch point
``u_lemma_flags``        10        In LOAD and FRAME_START the row-use flags and prefetch marks are 0
``u_pair_request``       26        Both copies hold the same ``treq_slot`` unless the request is for
                                   terrain
``g_pair_order`` (8)     26        Both copies hold the same slot in each order queue entry that is
                                   not a terrain order
======================== ========= =================================================================

For mutant 26, ``treq_slot`` and the eight slot fields of the order queue
have a copy in each design. The proof tries k-induction up to length 2
first, for at most 600 s, and then reachability for the rest of a budget of
1,800 s a mutant. When reachability finds a shared register whose next value
differs, that register gets a copy in each design and the proof starts again.
An output or macro difference leads to a miter with the whole fan-out
copied, where only a difference at a primary output counts as DIFFERENT. A
failed lemma, a time-out, an exit of a tool other than 0 or a log without a
verdict ends the mutant UNDECIDED, and the target fails unless every mutant
is PROVED.

3 Result
========

All three mutants are proved equivalent to the design in function mode, each
by k-induction of length 1. The design has 6,134 register bits, and the
checks of each miter reach 4,155 to 4,181 of its latches and about 96,000
AND gates. The results from ``build/verify/mutant_pdr`` are listed below.

====== =================== ====== ======= =============== ============ ==========
No.    Registers reached,  Checks Lemmas  Engine          Induction    Verdict
       copied                                             (total)
====== =================== ====== ======= =============== ============ ==========
5      2, 0                26     24      k-induction, 1  11 s (57 s)  PROVED
10     10, 0               36     26      k-induction, 1  13 s (62 s)  PROVED
26     19, 9               19     9       k-induction, 1  7 s (54 s)   PROVED
====== =================== ====== ======= =============== ============ ==========

The registers reached are ``u_walker.state`` and ``u_walker.core_busy`` for
mutant 5, ``u_tiles.used_this_row``, ``used_last_row`` and the eight
``ahead_end`` words for mutant 10, and the eight ``u_tiles.slot_state``
entries and both ``queue_slot`` entries of the fill queue for mutant 26.
Lines of the verdicts and of the induction log of mutant 5 are below.

.. code-block:: text

   mutant 5: PROVED, 57 s, build/verify/mutant_pdr/m5/round0
     round 0: 2 registers reached, 0 copied, 26 checks
     round 0: k-induction of length 1 proves every check (11 s)
   mutant 10: PROVED, 62 s, build/verify/mutant_pdr/m10/round0
   mutant 26: PROVED, 54 s, build/verify/mutant_pdr/m26/round0
   [base case 1] Solving problem with 296112 variables and 821126 clauses..
   [induction step 1] Solving problem with 588054 variables and 1625553 clauses..
   Induction step proven: SUCCESS!

The outcomes before and after are listed below.

====== ======================================== ========================================
No.    Equivalence checker (datasheet 5.8)      Run 028
====== ======================================== ========================================
5      UNDECIDED at 529 s                       PROVED, k-induction with 24 lemmas
10     UNDECIDED at 517 s                       PROVED, k-induction with 26 lemmas
26     UNDECIDED at 528 s                       PROVED, k-induction with 9 pairs, 9
                                                registers copied
====== ======================================== ========================================

Without the lemmas the same method does not settle any of the three. Trials
on the sign-off's mutated netlist gave no answer from reachability alone
after 604 s (mutant 5, frame 21), about 600 s (mutant 10, frame 7) and
1,159 s (mutant 26, frame 9). A copy of the script with the lemmas removed
ended UNDECIDED for all three in a budget of 600 s (``build/try``). A first
form of the count lemma, which multiplied the grid row by the frame width,
gave no answer from k-induction in 3 minutes or from reachability in 7
minutes, both stopped by hand, and was replaced by the form above.
Reachability gave no answer on the form above in 7 minutes either, where
k-induction proves it in 11 s. In a copy of the lemmas with 31 credits in place of 32, the proof of
mutant 5 fails at once with ``lemma u_lemma_credits does not hold in step
0``.

``make mutant-pdr-selftest`` runs the same steps on mutant 9, which moves
the read addresses of the pose terms by 8 and which the testbench's register
run catches. Mutant 9 ends DIFFERENT in 231 s with the trace below, in which
``reg_clk`` is 1 in each step with a register clock edge, and ``mutant-pdr``
fails on it, as it should. The mutant returns pose term 10, written with 1
at 0x12, for the read of 0x1A.

.. code-block:: text

   round 0: register $driver$u_regs.rdata_q ... next value differs in step 5
   round 1: output reg_rdata differs in step 6
   full miter: output reg_rdata differs in step 6
   step 3: ... reg_addr=12 reg_clk=1 reg_req=1 reg_rst_n=1 reg_wdata=00000001 reg_write=1 ...
   step 5: ... reg_addr=1a reg_clk=1 reg_req=1 reg_rst_n=1 reg_wdata=00000000 reg_write=0 ...

4 Not checked
=============

The proofs cover function mode only, with ``test_mode`` and ``scan_en`` at
0. They are made on the RTL as Yosys reads it, not on the synthesized or
routed netlist. The mutants are edits of the RTL at the sites of the
sign-off's table. That each edit equals the sign-off's mutation was read
from the table, and not proved against the sign-off's mutated netlist.
Glitches, timing and the macros' read timing are not modelled, and each
clock gate is taken to keep its enable steady while its clock is low. Bits
that the RTL leaves undefined are 0. Mutant 92 of the release 2.1 control
draw, the earlier mutant 90, was not given to the proof, nor was mutant 91.
The sign-off's mutant check and ``make mutant-proofs`` were not run again.
