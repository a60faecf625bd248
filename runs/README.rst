.. ==========================================================================
.. README.rst : table of the layout runs of orw_engine
.. ==========================================================================

=======================================
Layout runs of orw_engine
=======================================

1 Runs
======

Each run that decided something has a record of its own in this folder.
WNS and TNS are the flow's setup figures at the slow corner and hold its
figure at the fast corner, after the last stage that the run reached, on
extracted parasitics from detailed route on. Sign-off's own slacks are in
the records. Overflow counts the gcells above the adjusted capacity, none
of them short of physical tracks, and area is the standard-cell area. DRC
is the router's count after detailed route, and the sign-off deck's count
for runs 007, 009, 011, 012, 013, 014, 015 and 016. Runs 015 and 016 change
the routed 1.0 database on its spare cells and route only the changed nets,
so they have no global route of their own and no overflow figure.

The commit is that of the sources that the run read. Runs 001 to 007 ran
on the flow scripts while they were written, before their first commit
``b89a8d3``, and the RTL commit of those runs was not recorded, so the
table gives ``b89a8d3*``. Run 010 compared precisions on the RTL of
``c85760d`` before ``PHASE_BITS`` was set.

The runs are listed below in the order of their numbers.

=======================  =========  =========  ========  ========  ========  ========  =====  =========
Run                      Commit     Stage      WNS ns    TNS ns    Hold ns   Overflow  DRC    Area um2
=======================  =========  =========  ========  ========  ========  ========  =====  =========
001 clock slew           b89a8d3*   cts        0.682     0.00      0.100     \-        \-     399,090
002 congestion           b89a8d3*   groute     0.453     0.00      0.093     25        \-     423,116
003 trunk layers         b89a8d3*   droute     0.294     0.00      0.083     25        0      423,213
004 electrical           b89a8d3*   eco        0.438     0.00      0.087     18        0      417,987
005 scan chain end       b89a8d3*   eco        0.352     0.00      0.058     15        0      413,527
006 ECO round            b89a8d3*   eco        0.423     0.00      0.174     \-        0      436,444
007 DRC and LVS          b89a8d3*   gds        0.352     0.00      0.058     15        4      413,527
008 net slew 0.30        e080750    eco        -0.127    -20.75    0.095     34        0      445,939
008 skew 0.40            e080750    eco        0.153     0.00      0.097     24        0      420,406
009 full sign-off        c85760d    signoff    0.149     0.00      0.098     29        0      419,559
010 PHASE_BITS 7         c85760d    place      0.988     0.00      0.113     \-        \-     396,268
011 sign-off pass        b89a8d3    signoff    0.163     0.00      0.119     24        0      420,406
012 trunk repair         aef5cad    signoff    0.163     0.00      0.119     24        0      420,406
013 closure              cd2aaab    signoff    0.469     0.00      0.075     59        0      436,710
014 release 1.0          d859035    release    0.469     0.00      0.075     59        0      436,710
015 release 1.1 change   4ab1c46    signoff    0.468     0.00      0.075     \-        0      436,710
016 release 1.1          76abeab    release    0.468     0.00      0.075     \-        0      436,710
=======================  =========  =========  ========  ========  ========  ========  =====  =========
