.. ==========================================================================
.. 004_signoff_electrical.rst : slew on held nets and a bare reset port
.. ==========================================================================

=======================================
004 Sign-off electrical checks
=======================================

1 Cause
=======

The first routed layout passed sign-off slack but failed two electrical
items.

.. code-block:: text

   fail slew/func/ss_100C_1v60: 24 pins over; worst u_proj.u_fold.u_gate_fold.u_cell/SCE 1.203 ns (at most 1)
   fail slew/shift/ss_100C_1v60: 24 pins over; worst u_proj.u_gate_p2.u_cell/SCE 1.203 ns (at most 1)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

The test enables of the fifteen clock gates hang on one inverter behind
``test_mode``. The functional constraints hold ``test_mode`` at 0, and
repair leaves nets under case analysis alone, while sign-off reads their
slew. The repair after the clock tree took out the buffer behind
``reg_rst_n`` and left the first reset synchronizer flop on the port net.

2 Fix
=====

Electrical repair now frees the case analysis of ``test_mode`` for the
repair step alone and sets it again after it (``repair_electrical`` in
``flow/common.tcl``). After each timing repair, an input port whose net
feeds anything but one buffer gets a buffer back (``buffer_bare_inputs``).

The sign-off results before and after are listed below.

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Electrical items passed         16 of 19     19 of 19
Worst SCE slew, slow (ns)       1.203        under 1.0
Setup slack (ns)                0.489        0.710
Hold slack (ns)                 0.121        0.133
==============================  ===========  ===========

The slack change comes mostly from the new placement of that run, not from
the fix.

3 Not checked
=============

Output ports are not searched for a missing buffer, since none was missing.
