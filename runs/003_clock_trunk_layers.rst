.. ==========================================================================
.. 003_clock_trunk_layers.rst : clock trunks off met3 and met4
.. ==========================================================================

=======================================
003 Clock trunk layers
=======================================

1 Cause
=======

The first detailed route ended with no violation, but the trunk check found
trunk wire off met3 and met4 far from any pin. The clock layer range of the
global router alone did not keep the trunks there near crowded roots.

.. code-block:: text

   off   clknet_0_core_clk (978.80 2465.10)-(1098.78 2465.24) 119.84 um long on met1
   off   clknet_0__00260_ (1194.32 1937.93)-(1194.46 2043.81) 105.74 um long on met2
   FAIL  clock_trunk  241 trunk nets (600 leaf nets), 5544 segments over 78295 um checked,
         2325 stubs left out, 433 segments off met3/met4 or under 2.0 times width

2 Fix
=====

Each trunk net is now also held to met3 and met4 by the router's own net
layer setting (``tools/hooks/trunk_layers.tcl``), applied whenever the trunk
rule is applied. Clock buffers and clock gates keep two free sites on each
side, so that trunks reach their pins from met3 within a few microns.

The trunk check results are listed below.

======================================  =================
Setting                                 Segments off
======================================  =================
Clock layer range alone                 433
With the net layer setting              18
With two sites beside clock cells       8
Flow runs after the fix                 26, 2, 0, 8
======================================  =================

3 Open
======

What is left varies from run to run with the placement. Most pieces are
short met3 jogs of 0.3 um width, written as taper by the router where the
double spacing cannot be kept, each about 0.66 um beside a met4 strap. The
rail-to-strap via stacks put a met3 pad under every strap at every row, and
the trunk's via to met4 lands between them. A few are pin access pieces of
met1 and met2 just beyond the check's reach of 3 um. Rerouting the same
nets on the same guides gave the same wires, so the loop was not kept. The
check is not reliably clean, and a change is needed either in the grid
(fewer rail-to-strap stacks under the trunk channels) or in the check's
treatment of via jogs and pin access.
