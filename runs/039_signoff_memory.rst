.. ==========================================================================
.. 039_signoff_memory.rst : peak memory of the sign-off runs
.. ==========================================================================

=======================================
039 Peak memory of the sign-off runs
=======================================

1 Cause
=======

In the release run of 3.0 (run 033), four sign-off runs at -j 3 shared the
48 GB build machine, and the kernel killed the router of one routing check
for memory. The Makefile was then set to two runs at a time without a
measurement behind it.

2 Method
========

``scripts/peak_memory.py`` samples a process and all its descendants every
2 s and keeps the peak of their summed proportional set size, which counts
a page shared by several processes once. It also keeps the least memory
that the machine had available during the run. Each configuration was run
in full at -j 3 with the sampler attached to its ``signoff run`` process.
``make signoff`` now attaches the sampler to every run it starts and prints
the peak after the run's log. Other jobs shared the machine during every
run, so the least available memory below is not the run's own.

3 Results
=========

The peaks are listed below.

=========================== ================== ========= ======= ============ ===============================
Configuration               Layout             Peak (GB) At (s)  Run time (s) Started
=========================== ================== ========= ======= ============ ===============================
``orw_engine``              038, first build   17.65     1,632   2,029        By hand, beside another run
``orw_engine_90``           037, variant E     16.40     477     1,842        By hand, beside another run
``orw_engine_90``           038, first build   16.35     1,531   2,118        By hand, beside another run
``orw_engine_compact``      032                12.51     473     1,566        By hand, beside another run
``orw_engine_compact``      032                13.35     1,189   1,948        ``make signoff``, two at a time
``orw_engine_compact_90``   032                13.23     361     1,865        ``make signoff``, two at a time
=========================== ================== ========= ======= ============ ===============================

The two runs started by ``make signoff`` built only the compact outline
(``SIGNOFF_OUTLINES=compact``) on the sources of commit ``0370bd6`` with the
Makefile's sampling of commit ``ef90657``, and both gave SIGNOFF PASS. The
first build of run 038 is the kept 46% floorplan (run 037, variant H)
before its trunk repair took in the drawn spacing, and variant E of run 037
has the same outline and cell count within 2%. The compact runs read the layout of run 032, which release 3.1 rebuilds
unchanged. The least memory available to the machine during these runs was
9.0 to 19.1 GB.

4 Decision
==========

Two runs at -j 3 side by side need at most about 35 GB (17.7 and 16.4 GB
for the 46% outline), which leaves about 13 GB for the system and the
layout flow on the 48 GB machine. Three would need about 47 GB and four
about 60 GB, so ``SIGNOFF_AT_ONCE`` stays at 2 and ``SIGNOFF_JOBS`` at 3.
The peaks were not measured at other job counts.
