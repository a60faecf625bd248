.. ==========================================================================
.. 008_clock_net_slew.rst : slew inside the tree and the skew bound
.. ==========================================================================

=======================================
008 Clock net slew and skew bound
=======================================

1 Cause
=======

The full sign-off run (run 009 on the first routed layout) passed the
sign-off ``clocks`` check, but the project's own clock slew check failed at
the slow corner in both modes.

.. code-block:: text

   FAIL  clock_slew/func/ss_100C_1v60  6758 clock pins (5731 register and macro clock pins),
         worst 0.508 ns at clkbuf_6_2__f_core_clk/A, 5 over 0.50 ns

The five pins are the inputs of four buffers and the output of the buffer
that drives them, deep inside the ``core_clk`` tree. The tree builder aims
the register pins at ``clock_max_slew`` (0.20 ns) but takes the 0.5 ns
clock-path limit of the constraints for the nets inside the tree, and the
trunk routes around the met4 straps added the rest.

2 Fix
=====

The clock-path limit is lowered to 0.30 ns for the tree build alone
(``clock_net_slew``). On the next netlist the ``core_clk`` tree then came
out 13 to 15 levels deep with 4.36 to 4.55 ns of latency, because the skew
bound of 0.20 ns was used up by what the builder keeps back for routing
(``CTS-0911`` asked for about 0.39 ns). The latency cost an input path its
slack at sign-off, and in the flow a ``scan_en`` path to the ``reg_clk``
registers, whose reference pin carries the full ``core_clk`` latency.

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.032308 ns (at least 0), fill_data[45] to u_tiles.u_fill.queue_data[13]$_DFFE_PP_/D

The skew bound was raised to 0.40 ns, inside the sign-off port skew limit
of 0.5 ns. The tree went back to 9 to 12 levels.

The results are listed below.

==================================  =============  =============  =============
Figure                              Run 009        Net slew 0.30  Skew 0.40
==================================  =============  =============  =============
core_clk levels                     not kept       13-15          9-12
core_clk latency, slow (ns)         not kept       4.36-4.55      3.48-3.68
Worst clock pin slew, ss (ns)       0.508          0.308          0.335
Worst clock pin slew, tt (ns)       0.314          0.189          0.209
Sign-off setup slack (ns)           0.215          -0.032         0.163
Sign-off hold slack (ns)            0.139          0.141          0.119
Flow setup WNS after routing (ns)   0.149          -0.125         0.154
==================================  =============  =============  =============

The last two runs used a later netlist than run 009 (``PHASE_BITS`` 7).

3 Final layout
==============

The layout with the skew bound of 0.40 ns is the one in the build. Sign-off
was run on it in parts, not in full. The groups ``slack``, ``electrical``,
``clocks``, ``placement``, ``macros``, ``grid``, ``antenna``, ``routing``,
``drc`` and ``lvs`` passed, and so did ``check-placed`` and
``check-clock-slew`` in every mode and corner. ``check-clock-trunk`` failed
on 3 segments of 5,722, one met2 pin access piece of 3.06 um and one met3
jog beside a met4 strap (run 003). Power, IR drop, the bench runs, the scan
shift and the four-state run were not repeated on it.
