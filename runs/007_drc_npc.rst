.. ==========================================================================
.. 007_drc_npc.rst : npc.2 beside and2_0
.. ==========================================================================

=======================================
007 DRC and LVS of the first GDS
=======================================

1 Result
========

The first merged GDS was run through the sign-off decks alone. LVS passed
all 11 items in 681 s, with the SRAMs as black boxes. DRC failed one rule in
1234 s.

.. code-block:: text

   fail rule/npc.2: 4 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
        at (1283.48, 2607.25) in orw_engine, (1243.76, 2604.27) in orw_engine, (873.00, 1649.94) in orw_engine and 1 more

2 Cause and fix
===============

Every marker lies at the edge of an ``and2_0`` that abuts another cell
(``buf_1``, ``clkbuf_1``, ``o21ai_0``). The tie cell had the same padding
for the same rule already. ``and2_0`` now keeps one free site on each side
in every legalization (``npc_cells`` in ``flow/settings.tcl``).

The deck results are listed below.

============  ===========  ===========
Deck          Before       After
============  ===========  ===========
DRC markers   4 (npc.2)    see run 009
LVS           pass         see run 009
============  ===========  ===========

3 Not checked
=============

Other low-drive cells may break the same rule against other neighbours.
Only ``and2_0`` was seen to.
