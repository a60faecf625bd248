.. ==========================================================================
.. 006_eco_round.rst : the ECO stage on a forced repair
.. ==========================================================================

=======================================
006 ECO round with repair
=======================================

1 Purpose
=========

The routed layouts so far met timing after extraction, so the ECO stage
found nothing to repair and wrote the database unchanged. To see its repair
path work, the stage was run once on a copy of the finished database with
the repair forced and a hold margin of 0.15 ns in place of 0.05 ns.

2 Result
========

Hold repair added 4,244 delay cells. The stage found 7,668 nets whose
pins changed or moved, removed their wires and routed them again. The
router went from 1,411 violations to none in six passes, and 8 antenna
violations were cured by jumpers.

The figures before and after the forced round are listed below.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Cells                           40,074       44,318
Setup WNS, slow (ns)            0.438        0.423
Hold WNS, fast (ns)             0.087        0.174
Routing violations              0            0
Run time (s)                    -            16
==============================  ===========  ===========

3 Not checked
=============

The forced result was not streamed or signed off. Its databases are
scratch and are not used by the flow.
