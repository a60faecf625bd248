.. ==========================================================================
.. 012_trunk_repair.rst : repair of the last clock trunk segments
.. ==========================================================================

=======================================
012 Trunk repair in the ECO stage
=======================================

1 Cause
=======

After run 011 the clock trunk check still found three segments off the
rule on two nets, and earlier layouts had between 0 and 26 (run 003).

.. code-block:: text

   off   clknet_4_0__f_reg_clk (1002.04 2019.53)-(1002.18 2022.73) 3.06 um long on met2
   off   clknet_2_0_0__00258_ (1015.76 2010.27)-(1016.06 2010.99) on met3 0.300 um wide, under 0.600
   off   clknet_2_0_0__00258_ (1015.76 2010.27)-(1016.14 2010.57) on met3 0.300 um wide, under 0.600

Near crowded roots the router cannot keep the double spacing between the
grid's via pads, so it writes short pieces at the default width, or pin
access on met2 longer than the check's 3 um reach. Rerouting the nets alone,
or with about 40 neighbours ripped up, gave the same wires. Clock cell
padding of 3 and 4 sites left 10 and 2 segments.

2 Fix
=====

The ECO stage now finds each trunk net with wire off met3 and met4, or under
the rule width, more than 3 um from its own pins, by the same test as the
check. Those nets alone are routed again under a second rule with the double
width (0.6 um) and the default spacing, and the stage stops if the router
reports a violation. Parasitics are extracted again after the reroute. The
check itself is unchanged.

The results are listed below.

====================================  ===============  ==============
Layout                                Segments off     Violations
====================================  ===============  ==============
Signed-off layout of run 011          3                0
Same, after the repair                0                0
Clock cell padding 3, after repair    0 (from 10)      0
Clock cell padding 4, after repair    0 (from 2)       0
====================================  ===============  ==============

3 Open
======

The two repaired nets (``clknet_4_0__f_reg_clk`` and
``clknet_2_0_0__00258_``) keep the double width but have the default
spacing, so they depart from the double-spacing part of the trunk rule. The
trunk check tests layers and width only, which is the long-life result that
the requirements ask for. The other 234 trunk nets carry the full rule.
