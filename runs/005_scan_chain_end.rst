.. ==========================================================================
.. 005_scan_chain_end.rst : scan chain ending on a crossing
.. ==========================================================================

=======================================
005 Scan chain end on a crossing
=======================================

1 Cause
=======

After the placement density was lowered, the placement check failed one
chain.

.. code-block:: text

   FAIL  scan/chain4  650 flops, ends on the first stage of a synchronizer or crossing, u_regs.shadow_q\[398\]$_DFF_PP0_

The stitcher judged the end of a chain by the cell that drives its data
pin. Placement repair had put a buffer between ``u_regs.holding_q`` on
``reg_clk`` and the shadow register on ``core_clk``, so the crossing looked
like plain logic.

2 Fix
=====

The stitcher now traces data and reset pins back through buffers, inverters
and delay cells. A flop fed from a port, a tie or a flop of the other clock,
or reset straight from a port, is no chain end.

The placement check results are listed below.

=======================  ===========  ===========
Figure                   Before       After
=======================  ===========  ===========
Items failed             1 of 26      0 of 26
Chain 4 end              crossing     ``u_tiles.phase[3]``
=======================  ===========  ===========
