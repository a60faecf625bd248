.. ==========================================================================
.. 025_trunk_spacing.rst : drawn spacing of the clock trunks
.. ==========================================================================

=======================================
025 Drawn spacing of the clock trunks
=======================================

1 Cause
=======

Up to run 022 the trunk check read the layer, the width and the rule of
every trunk piece, but measured nothing on the drawn layout. The router
writes a piece that cannot keep the rule's spacing as a taper at the default
width, which the check counts as narrow. A piece drawn at full width closer
than the rule's 0.6 um to another net would still have passed, as run 021
noted.

2 Method
========

The check now measures, on the routed DEF, the distance from each trunk
segment on met3 and met4 to the nearest shape of another net on the same
layer. The segments are those whose rule and width the check already reads,
with the stubs within 3 um of the net's own pins left out. The shapes of
other nets are listed below.

* Wires, vias and patches of the signal and clock nets, other trunk nets
  among them
* Supply straps, their fill and their vias
* Pin shapes of instances and of the block

The distance runs from edge to edge, or diagonally between corners where the
boxes do not face each other. The bound is 0.6 um, twice the met3 and met4
spacing of the technology LEF (0.3 um). The trunk segments are kept in a grid
of 20 um bins, each grown by a search reach of 2 um, and every shape on met3
and met4 is compared with the segments in its bins. A segment with no other
net within 2 um is counted as clear. The database's path iterator skips the
patches of a wire, so their corners are read from the wire's own data, and
the check stops if their count differs from the decoder's.

The selftest gains a third DEF, written from the routed DEF by
``scripts/move_trunk_segment.py``. The script takes the first vertical met4
trunk segment of at least 10 um that lies between 0.6 and 0.9 um from a
supply strap and moves it to 0.3 um from that strap. The shift is less than
0.6 um, so on a DEF that keeps the rule the moved segment overlaps no shape
of another net.

3 Result
========

The runs are ``make check-clock-trunk`` and ``make
check-clock-trunk-selftest`` on commit ``b6159ae``, with ``ROUTED_DEF`` the
routed DEF of release 2.0 after the ECO stage (run 022, the same file) and
the SRAM LEFs of that build. The check took 17 s and the selftest 52 s.
Lines of the check's log are listed below.

.. code-block:: text

   spacing  met3  2794 segments measured, 6 with no other net within 2.0 um, 3 at the least spacing,
            among them clknet_4_0__f_reg_clk (1137.82 2219.56)-(1152.60 2220.16) on met3 0.600 um
            from VGND (1135.64 2219.36)-(1137.22 2219.68)
   spacing  met4  2824 segments measured, 374 with no other net within 2.0 um, 12 at the least spacing,
            among them clknet_2_1_0_core_clk (1006.64 1368.20)-(1007.24 1679.56) on met4 0.600 um
            from u_proj.d1_x\[2\] (1005.71 1587.30)-(1006.04 1587.62)
   shapes  140105 of signal and clock nets, 185300 of supply nets and 984 of pins read on met3/met4
   PASS  clock_trunk  269 trunk nets (618 leaf nets), 5618 segments over 77915 um checked, 2503 stubs
         left out, 0 rules or segments off met3/met4 or under 2.0 times width or spacing, 0 trunk nets
         unrouted, 0 segments drawn closer than 2.0 times the spacing to another net (least met3
         0.600 um, met4 0.600 um)

Every trunk segment keeps the rule's spacing on the drawn layout, and 15
segments lie exactly on it. The nearest neighbour on met4 is the met4 pad of
a met3 to met4 via of ``u_proj.d1_x[2]`` at (1005.875, 1587.46) um, which was
read back in the DEF. The figures before and after are listed below.

===========================================  ===============  ===================
Figure                                       Run 022          Run 025
===========================================  ===============  ===================
Trunk check on the routed DEF                PASS             PASS
Trunk segments checked for rule and width    5,618            5,618
Segments measured on met3 and met4           not measured     2,794 and 2,824
Least drawn spacing on met3                  not measured     0.600 um (3)
Least drawn spacing on met4                  not measured     0.600 um (12)
Segments under 0.6 um                        not measured     0
Segments clear for 2 um, met3 and met4       not measured     6 and 374
===========================================  ===============  ===================

The selftest results are listed below. Each DEF fails, and the close one
names the moved segment.

==============  ========================================  ==============================================
DEF             Change                                    Verdict
==============  ========================================  ==============================================
broken          rule taken off every net                  FAIL, 6,120 pieces off, least spacing 0.750 um
tight           trunk rule at 0.3 um spacing              FAIL, 6,156 pieces off
close           ``clknet_8_21_0_core_clk`` segment at     FAIL, the segment at 0.300 um from ``VPWR``
                x = 1260.40 um moved 0.44 um west
==============  ========================================  ==============================================

.. code-block:: text

   close  clknet_8_21_0_core_clk (1259.66 860.24)-(1260.26 985.96) on met4 0.300 um from VPWR
          (1257.76 13.36)-(1259.36 2608.72), under 0.600

The logs are ``build/cons/check_clock_trunk.log`` and
``build/cons/selftest/check_clock_trunk_*.log``.

4 Not measured
==============

Macro obstructions on met3 and met4 are not measured, nor are pin shapes
given as vias. The trunk nets' own vias and patches are measured only as
neighbours of other trunks, because they lie within the trunk wire at its
ends. The stubs within 3 um of a pin are left out, as before. The bound is
the layer's single spacing value doubled, so no spacing that depends on
width or run length is applied, and spacing to the same net is not looked
at. A segment's distance is not recorded beyond the 2 um reach. The check
was run on the release 2.0 routed DEF alone, and ``make signoff`` was not
run.
