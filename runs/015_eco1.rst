.. ==========================================================================
.. 015_eco1.rst : release 1.1 on the spare cells of the routed 1.0 design
.. ==========================================================================

=======================================
015 Release 1.1 change
=======================================

1 Run
=====

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` ran on commit
``4ab1c46``. It rebuilt the flow of 1.0 and the 1.1 copy, wrote both sets of
hand-off views, signed off both designs and ran every project check on both,
in 66 minutes. Both sign-offs gave SIGNOFF PASS and wrote their figures to
``runs/signoff.csv``. The 1.0 figures came out as recorded in run 013.

.. code-block:: text

   SIGNOFF PASS orw_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  rtl          7 of 7 items passed, 609 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS orw_engine_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on both layouts except the report of the changed
endpoints, whose script called a timer command that this timer lacks
(``all_fanout``). Commit ``dd2e2fd`` traces the fanout itself, and the
report then ran on the same sign-off outputs (section 4).

2 Change and its cone
=====================

The change raises a valid cell's pixel from 0 to 1 and sets ID to
0x4F525702. The cone was read from the 1.0 netlist. Bit 0 of ``f_pixel`` is
``nor2(_17844_, _17843_)`` with ``_17843_ = nand2(nonnegative, stage_ok[4])``,
and bits 1 to 7 are ``a21oi_1`` gates of the same two range terms. The
register's inputs have +1.09 to +1.51 ns of setup at ss_100C_1v60. The read
data bits come from ``o21ai_0`` gates, fed by buffered read-word terms
(``net4558`` and ``net4559``, each a ``buf_2``), and the address decode is
already there as ``net3067`` (``reg_addr[3:0] == 3``) and ``_02282_``
(``reg_addr[7:4] == 0``), with ``_17204_`` the read access. The pixel cone
lies at x 915 to 960 um and y 1227 to 1320 um, and every spare group is 200
to 290 um from it. Groups 09 and 21 are nearest the two cones.

The versions are listed below, each on the routed 1.0 database, with the
flow's or the sign-off's result.

=====  ================================================  =======  =====  ====================================================
Step   Change                                            Spares   Nets   Result
=====  ================================================  =======  =====  ====================================================
1      Floor ahead of ``f_pixel[0]`` from D1 to D7,      14       34     Flow setup -2.663 ns at ``f_pixel[0]``. D1 to D5
       ID at the read data register's inputs                             lose 1.5 to 2.0 ns, each ``a21oi_1`` driving
                                                                         a wire to the group (0.051 pF, 1.66 ns slew)
2      Floor at the packer's bit-0 buffer, validity      14       34     Sign-off: equiv and rtl differ at the 32 bit-0
       in the spare flop, ``mux2`` select                                buffer registers; ``_43085_`` at 54.8 fF over
                                                                         26.6 fF and 2.94 ns slew
3      Flop's output net named ``u_resampler.f_ok``,     14       34     Same 32 registers differ; ``net761`` (an
       ID one level earlier, at ``net4558``/``4559``                     ``inv_1``) 1.135 ns slew at ss
4      Exact floor (``o21ai``, ``and2``, ``or2``),       15       35     equiv and rtl pass; bits 1 to 3 (``sdfxtp_1``
       ``_02282_`` for the high address bits                             outputs) 1.004 to 1.076 ns slew at ss
5      Bits 1 to 3 from their buffering inverters        14       34     frozen, equiv, electrical and slack pass
=====  ================================================  =======  =====  ====================================================

In step 2 the select ``any ? bit 0 : ok`` equals the RTL only where bit 0 is
0 whenever ``ok`` is 0. That holds for every reachable state, but
equivalence compares next states from any state, so the gate form must
match the RTL's expression. Step 4 builds ``bit0 | (ok & ~(ok & any))``, and
step 5 the same function from the inverted bits 1 to 3. Whether the rename of
step 3 is needed for the two registers to pair was not tried apart.

3 Routing
=========

The router cannot be kept to a set of nets. In a scratch copy read from the
edited DEF, every net but the 34 changed ones became a special net with its
wires copied shape for shape (770,412 shapes of 43,895 nets), global and
detailed routing then saw only the 34, and ``scripts/def_splice.py`` put
their wires into the edited DEF. Detailed routing took four passes and the
session 4 s, with 0 violations and 0 antenna violations after the router
replaced one stretch by a jumper.

.. code-block:: text

   eco1 route: 43895 nets held with 770412 shapes, 34 nets to route
   [INFO GRT-0018] Total wirelength: 6216 um
   eco1 route: 0 violations, 0 antenna violations

The sign-off's frozen check compared the result with the 1.0 DEF.

.. code-block:: text

   pass ports: 0 changes          pass base_layers: 0 changes
   pass clock_tree: 0 changes     pass pins: 0 changes
   pass placement: 0 changes      pass pin_order: 0 changes
   pass outline: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34

The ceiling of 34 nets is one net for each spare output (14), the 14 nets
that gained a spare input or lost a moved pin (``f_pixel[0]``, ``[4]`` to
``[7]``, the inverted bits 1 to 3, ``stage_ok[4]``, ``net3067``,
``_02282_``, ``_17204_``, ``net4558`` and ``net4559``), and the three tie
nets of each of the two groups.

4 Endpoints
===========

The registers that the changed logic reaches are the 32 bit-0 buffer
registers of the packer, bits 0 and 1 of the read data register, and the
spare flop. Their slack on the sign-off netlists and parasitics of both
designs, in mode ``func``, is listed below in ns (``make
report-eco1-endpoints``, ``build/cons_eco1/endpoints/endpoints.rpt``).

=========================================== =============== =============== =============== ===============
Endpoints                                   Setup ss, 1.0   Setup ss, 1.1   Hold ff, 1.0    Hold ff, 1.1
=========================================== =============== =============== =============== ===============
``u_out.buffer[8k]``, 32 registers          +7.243 to       +4.524 to       +0.806 to       +0.991 to
                                            +8.040          +5.380          +1.049          +1.198
``u_regs.rdata_q[0]``                       +14.244         +13.826         +0.252          +0.251
``u_regs.rdata_q[1]``                       +14.809         +14.311         +0.291          +0.291
``spare_09_sdfxtp_1_18`` (``f_ok``)         not timed       +10.102         not timed       +0.363
=========================================== =============== =============== =============== ===============

5 Figures
=========

The figures of the two sign-offs are listed below.

================================================ ============ ============
Figure                                           1.0          1.1
================================================ ============ ============
Setup, func, ss_100C_1v60 (ns)                   +0.704       +0.704
Hold, func, ss_100C_1v60 and ff_n40C_1v95 (ns)   +0.430,      +0.430,
                                                 +0.126       +0.126
Setup, shift, ss_100C_1v60 (ns)                  +13.344      +13.303
Clock slew, worst (ns)                           0.327        0.327
Trunk nets on the full rule                      302 of 302   302 of 302
Static IR drop, VPWR                             0.159%       0.159%
Power, tt_025C_1v80 (mW)                         135.19       135.21
Timed endpoints                                  34,860       34,862
Mutants caught, full and control draw            26, 18       26, 18
View comparison                                  256 passed   256 passed
================================================ ============ ============

The mutants of the patched RTL leave the survivors of 1.0 (5, 10, 18 and 26
in the full draw, 90 and 93 in the control draw) and no new one.

6 Not checked
=============

The clock tree report counts the spare flop among the spares, so its clock
arrival is left out of the register skew of ``core_clk``. The flop is off
every chain, so scan does not reach ``f_ok``. No hold or setup margin was
added on the changed nets beyond what the sign-off requires.
