.. ==========================================================================
.. 002_global_route_congestion.rst : placement density and layer adjustments
.. ==========================================================================

=======================================
002 Global route congestion
=======================================

1 Cause
=======

The first global route ran on a placement at a target density of 0.60, with
layer adjustments of 0.45, 0.35, 0.15 and 0.10 on met1 to met4. The router
stopped with overflow above the adjusted capacity and one spot beyond what
detailed routing can fill.

.. code-block:: text

   [INFO GRT-9010] 1725 gcell edges exceed the adjusted capacity by 1892 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1255.8, 2097.6) (1283.4, 2125.2) um: 108% of what detailed routing can fill

The congestion report named the register file (``u_regs.current``,
``holding_q`` and ``shadow_q``) under the north pins in most markers. The
whole centre logic sat in a tight clump in the north half of the centre
column, while the south half was nearly empty. Overflow was horizontal on
met1 and met3 and vertical on met2, and met4 was used at 12%.

2 Fix
=====

The placement density was lowered to 0.40, which spreads the centre logic
over more of the free column. The adjustments were then taken from the
congestion: met3 and met4 carry no pin access, so their reserve was cut to
0.05 and 0.10, and met1 and met2 to 0.40 and 0.30. Two other trials were
dropped. A density of 0.35 cost 0.19 ns of setup slack for no gain in
overflow, and padding the register file cells by one site moved the
overflow elsewhere (34 tracks).

The global route results of the trials are listed below.

=========  ========================  ==========  ===========  ============
Density    Adjustments met1-met4     Overflow    Tightest     WNS at CTS
=========  ========================  ==========  ===========  ============
0.60       0.45 0.35 0.15 0.10       1892        108%         0.682 ns
0.50       0.45 0.35 0.15 0.10       991         99%          0.517 ns
0.40       0.45 0.35 0.15 0.10       123         94%          0.468 ns
0.40       0.40 0.30 0.05 0.10       25          100%         0.468 ns
0.35       0.40 0.30 0.05 0.10       23          102%         0.280 ns
=========  ========================  ==========  ===========  ============

Overflow is in tracks above the adjusted capacity. In every trial from 0.50
on, no gcell edge was short of physical tracks. The router ends its rounds
there (``GRT-9010``) and leaves a few markers of one track each, so the
stage stops the flow on edges short of tracks and reports the markers as
the overflow. Detailed routing of the chosen setting ended with no
violation in 13 s.

3 Not checked
=============

The congestion picture comes from a second global route of the placed DEF
in OpenROAD, not from the router's own grid. It shows the same hot spots.
The stop on edges short of tracks was seen to fail once, on a trial with
adjustments of 0.9 on every layer (198 edges short).
