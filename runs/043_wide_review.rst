.. ==========================================================================
.. 043_wide_review.rst : bank paths and slot model for the wide-bank review
.. ==========================================================================

=======================================================
043 Bank paths and slot model for the wide-bank review
=======================================================

1 Cause
=======

The design review of the wide-bank derivative (design review, section 6)
needed the release's figures for the paths that the derivative changes:
the lookup and address path of stage T, the read data from the banks to the
window registers after the falling edge, and hold at the bank outputs. The
sign-off reports of release 3.1 list only the five worst paths of each
group, and they were timed with the SRAM derates of release 3.1
(1.18/0.90 at ss_100C_1v60, 1.10/0.90 at ff_n40C_1v95), not those derived
in specification 7.4. The review also needed to know whether the slot
protocol keeps its rules with one write register in place of the two-entry
write queues.

2 Method
========

A timer session read the routed netlist of release 3.1 (run 040), the
sign-off's parasitics of ``orw_engine_90`` at each corner, the kit's cell
Liberty of that corner, the run-time SRAM views of the release and
``constraints/orw_engine_func.sdc`` with the core period at 11.111 ns, the
sign-off's mode and corner role, and propagated clocks. The constraints
apply the derived SRAM derates (1.40/1.18 at the slow corner, 0.88/0.79 at
the fast one). For each bank it reported the worst setup slack into the
address pins of each port and from each read-data bus, and at the fast
corner the worst hold slack from the read data and into the inputs. The
session used the constraints of the commit that carries this record and
four threads.
Its script stayed in the build folder and is not kept.

The slot protocol model (``model/murphi/orw_slot_protocol.m``) was copied
with ``QUEUE_DEPTH`` at 1, which needs the queue shift of ``pop_queue`` to be
left out, and checked with four threads. A second copy with the same change
keeps the last-write mark of queued writes at a frame start, as the
self-test of ``make model`` does.

3 Results
=========

The timer gives the release's stage T path exactly as the sign-off does,
+0.520 ns from ``u_proj.t_oy[5]`` to ``addr0[9]`` of B0, because the SRAM
derates do not act on it. The worst slacks of each bank at 11.111 ns are
listed below (ns, ss_100C_1v60 for setup, ff_n40C_1v95 for hold).

====== ========== ========== ============ ============ ============ ============
Bank   ``addr0``  ``addr1``  ``dout1``    ``dout0``    Hold from    Hold into
                             (e)          (e)          ``dout`` (e) inputs
====== ========== ========== ============ ============ ============ ============
B0     +0.520     +1.729     +0.580       +0.558       +6.005       +0.417
B1     +1.334     +1.399     +0.700       +0.708       +6.015       +0.651
B2     +1.612     +1.221     +0.934       +1.058       +5.973       +0.678
B3     +0.951     +1.397     +0.729       +1.009       +6.018       +0.916
B4     +1.184     +2.098     +0.564       +0.548       +6.141       +0.442
B5     +1.128     +2.151     +0.520       +0.616       +5.990       +0.573
B6     +1.915     +1.903     +0.692       +0.966       +5.966       +0.704
B7     +1.566     +2.425     +0.584       +0.984       +6.011       +0.696
====== ========== ========== ============ ============ ============ ============

The worst read-data path runs from B5 ``dout1[5]`` to
``u_resampler.window[1][21]``. Its clock reaches the macro 0.58 ns later
than the window register, net of the common path. Its 3.611 ns from the
macro's clock pin to the register's data pin, and the register's setup, are
made up as listed below.

================================================ ========
Step                                             ns
================================================ ========
Macro clock to output, 0.386 x 1.40              0.540
Buffer at the pin                                0.271
Held-word select (``a22o_1``)                    0.483
Repeaters to the centre                          0.375
Rotation, three AND-OR levels                    1.832
Wires into the pins on the way                   0.109
Setup of the window register                     0.441
================================================ ========

Every hold path from the bank outputs starts half a period after the edge
that it is checked against, so the least slack is +5.966 ns. The stage T
path to B0 ends in four repeaters that take 1.608 ns over 1,236 um, about
1.3 ns/mm.

The slot protocol model with one write-register entry found no error in
106,415 states (471,150 rules fired, 4 s). The copy that keeps the mark
failed the invariant "a pending slot has exactly one fill owed".

4 What was not run
==================

No RTL, netlist or layout of the derivative exists, so every figure above
is the release's and the review scales it. The lookup pipeline model was
not run for the derivative, whose banks have no arbiter. The model copies
were made by hand and are not a make target.
