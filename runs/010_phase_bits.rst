.. ==========================================================================
.. 010_phase_bits.rst : first synthesis and the choice of PHASE_BITS
.. ==========================================================================

=======================================
010 First synthesis and PHASE_BITS
=======================================

1 First synthesis
=================

The first synthesis of the full RTL, at PHASE_BITS 6 with the slow corner
and the run-time SRAM views, gave the counts below. Placement of that
netlist added 5,632 cells (taps, port and repair buffers, scan swap).

==============================  ============
Figure                          Value
==============================  ============
Cells                           29,676
Registers                       5,623
Standard-cell area (um2)        310,772
Area with macros (um2)          2,506,035
Cells after placement           35,308
==============================  ============

2 Choice
========

The same flow placed the RTL at each accepted precision. Seven bits come
nearest the planned 38,000 placed cells, so PHASE_BITS is 7. The slack is
positive at all three, so timing did not decide it.

=========== ============ ============ ==========
PHASE_BITS  Synthesized  Placed       WNS (ns)
=========== ============ ============ ==========
5           29,721       36,079       +0.755
6           30,495       36,867       +0.827
7           30,876       37,102       +0.988
=========== ============ ============ ==========

The testbench's model, the reference model and its vectors moved to 7 bits
with the RTL. All testbench runs pass at 7 bits with the same figures.
