.. ==========================================================================
.. power.rst : workload power and the SRAM port clocks
.. ==========================================================================

=========================================
orw_engine power
=========================================

1 Workload power
================

The sign-off computes power at tt_025C_1v80 in mode ``func`` from the
activity of the testbench's workload on the routed netlist, and adds 5 mW
for each SRAM. The workload is the descent sequence of the interface
document, section 6.3, at its workload placement. Its four starts take
89,276 cycles from the first request to the last beat, 0.8258 cells a
cycle, in the sign-off's testbench of run 052. At the worst placement found the
sequence takes 91,348 cycles, 0.8071 cells a cycle (run 051), but the
sign-off, and every power figure of this document, takes the activity of
the workload placement. The Liberty part of the sign-off's figure is split by kind
below, from ``make power`` on the sign-off runs of the 46% layout of
release 5.0 (run 052, ``build/power``). Release 5.1 lays the 46% outline
out again with another hold-repair guard, and its sign-off reads 118.3 mW
at 80 MHz and 126.7 mW at 90 MHz against 118.2 and 126.6 mW in run 052
(run 056); ``make power`` was not run on that layout, so the split below
and the other figures of this document remain those of run 052.

=============================  ===========  ===========
Kind                           80 MHz (mW)  90 MHz (mW)
=============================  ===========  ===========
SRAM views                     16.2         18.2
Combinational logic            22.5         25.3
Registers                      17.0         19.0
Clock tree                     12.1         13.6
Hold-repair cells              0.2          0.2
Clock gates (35)               0.2          0.2
Spare cells and ties           0.1          0.1
Liberty total                  68.2         76.6
SRAM adder, 10 x 5 mW          50.0         50.0
Sign-off figure                118.2        126.6
=============================  ===========  ===========

The registers' share by unit at 80 MHz, their clock pins and data
together, is given in the next table with the SRAM views of each unit.
The table by unit and kind, with the combinational logic traced to the
units it feeds, the clock pins of the registers apart from their data, and
the figures at ss_100C_1v60 and ff_n40C_1v95, is written by the same
target (``build/power/orw_engine/tables.txt``).

==============  ==============  ================
Unit            Registers (mW)  SRAM views (mW)
==============  ==============  ================
u_tiles         4.49            13.62
u_resampler     3.43            \-
u_proj          2.79            \-
u_height        2.21            2.58
u_pass          1.26            \-
u_out           1.20            \-
u_walker        0.90            \-
u_regs          0.68            \-
==============  ==============  ================

2 SRAM power
============

The SRAM views charge a fixed energy on each edge of each port's clock,
with every value of the chip select and write enable alike: 9.39 pJ an
edge on a port of a 1 KB bank and 13.81 pJ on a port of a 2 KB terrain
memory. At 80 MHz a port therefore costs 1.50 mW and 2.21 mW whether it is
selected or not, if its clock runs in every cycle. Only a port clock that
does not toggle saves any of it.

The workload selects the ports most of the time, and most of those reads
return the word that the same port read last. The counts below come from
an RTL run of the workload on the RTL of release 2.0 (run 026, 90,390
cycles from reset to the end of the run, of which 90,101 lie between the
first request and the last beat), with a probe bound to the two wrappers.
They were not measured on the RTL of release 5.0. A repeat is a read of the
word that the port read last, with no write to the memory in between, and
is given as a share of the port's reads.

==================  ===============  ===============  =======================
Port                Selected         Writes           Repeated reads
==================  ===============  ===============  =======================
H0/H1 port 0        74,240 (82.1%)   512              62,400 (84.6%)
H0/H1 port 1        73,728 (81.6%)   \-               63,168 (85.7%)
Bank 0 port 0       88,087 (97.5%)   14,336           42,691 (57.9%)
Bank 0 port 1       83,735 (92.6%)   \-               49,386 (59.0%)
==================  ===============  ===============  =======================

The terrain ports repeat because the grid walk advances the terrain
position by a fraction of a post each cell, so a post pair serves many
cells. The bank ports repeat because consecutive windows overlap, and a
bank holds every eighth column of a window, so its word changes about once
in two cells.

3 SRAM port clocks
==================

Each SRAM port gets its own ``orw_clock_gate`` in the wrapper. A port's
clock runs only in a cycle in which the port must read a new word or write.
The chip selects, write enables and addresses are those of release 2.0, so
every read or write that reaches a macro is one that 2.0 makes. A macro's
read data is valid for one cycle only, so a read that is left out takes its
data from a register that was loaded when the earlier read returned, never
from the stopped port.

The terrain memories are read at whole post positions. All four ports keep
their clocks stopped when the cell's post position (``ui`` and ``vi``)
equals that of the read returning in the same cycle, or that of the posts
in the capture register ``captured_posts``, which now loads only when a
read returns. The clocks follow ``w_cell`` rather than the read itself,
which needs ``advance``, so a stalled cell may clock the ports without a
read. Such an edge returns nothing and changes no register.

Each bank port has a word-held flag and an 8-bit word register. A read sets
the flag, and the word register loads when the read returns. A write to
the bank, a change of the slot table and test mode clear both flags of the
bank. A port keeps its clock stopped when its flag is set and the window
tiles, their crossing flags and the bank's row and column sums equal those
of the last warp cycle. The tiles and the slot table select the slot, and
the sums give the rest of the address, so equal inputs give the address of
the held word. The comparison uses these inputs rather than the address
itself, so that no gate enable waits for the tile lookup or the bank grant.

=================  ===============================================  ===========================================
Memory             Clock enable of a port                           Compared with the last read
=================  ===============================================  ===========================================
H0, H1 port 0      ``w_cell`` and a new post position, or           post column and row (``ui``, ``vi``)
                   ``terrain_write``
H0, H1 port 1      ``w_cell`` and a new post position               the same
Bank port 0        ``fill_request``, or ``warp_request`` and not    window tiles, crossing flags, lower row
                   held                                             sum, column sum
Bank port 1        ``warp_request`` and not held                    the same, with the upper row sum
=================  ===============================================  ===========================================

The RTL run of the workload on the RTL of release 2.1 (run 026) gives the
port clock edges below, against 90,390 edges of each port in release 2.0.
They were not measured on the RTL of release 5.0, whose port clock power is
in section 1 and in the integration datasheet, section 8.

=================  ===============  ===============
Memory             Port 0 edges     Port 1 edges
=================  ===============  ===============
H0, H1 (each)      25,310 (28.0%)   24,798 (27.4%)
Banks (mean)       60,454 (66.9%)   37,243 (41.2%)
=================  ===============  ===============

The Liberty energy of the edges left out is 6.4 mW at 80 MHz in the two
terrain memories and 11.0 mW in the eight banks, 17.4 mW in all. The gates,
flags, comparators and word registers add 20 clock gates and about 320
registers, which take back part of it. The measured figures are in
section 5.

4 Levers not taken
==================

The other levers were weighed against the power by kind (section 1):

- Clock gates on the resampler, tile manager, packer and pass-through
  registers. The workload moves a cell in 83% of its cycles, so gates on
  the valid bits would stop these clocks in at most 17% of them, about 1 to
  2 mW of the 29 mW of registers and tree at 80 MHz (both from run 052).
  They would also add gated branches to the tree at 90 MHz. They are not
  needed for the goal.
- Operand isolation. The multipliers of the height, projection and
  resampler stages sit behind registers that hold their operands while
  their stage waits, so idle cycles switch little.
- Hold-repair cells. They draw 0.2 mW at 80 MHz (run 052), so their count
  is a matter of area and routing, not of power. Their classes are counted
  in run 023 and in the integration datasheet, section 9.
- The clock tree. Its 12.1 mW at 80 MHz (run 052) feed 6,107 registers
  whose clock pins are not changed here. The trunk rule and the clock-pin
  slew limit stay as they are.

5 Results
=========

Each SRAM change was measured by the sign-off's power check on a layout of
its own RTL, built by the flow with 4 threads, against the layout of the RTL
before it (run 026). The release 2.1 layout, built with 8 threads, gives
the figures of the last row. These layouts carry the RTL of releases 2.0
and 2.1, and none of the figures of this section was measured on the
release 5.0 layouts, whose power is in section 1.

==============================  ============  ============  ============  ============
Layout                          80 MHz (mW)   Saving        90 MHz (mW)   Saving
==============================  ============  ============  ============  ============
Release 2.0 (run 022)           134.32        \-            144.68        \-
Flow timed on the sign-off's    134.27        0.05          144.63        0.05
extraction, 2.0 RTL
Terrain port clocks             126.82        7.45          136.25        8.38
Bank port clocks                116.58        10.24         124.72        11.53
Release 2.1 layout, strict      117.73        \-            126.01        \-
SRAM models (run 026)
==============================  ============  ============  ============  ============

The release 2.1 layout's figure is 1.15 and 1.29 mW above the 4-thread
layout of the same RTL, because the sign-off simulates the SRAMs with read
data that lasts one core clock period, and the read-data nets of idle ports
then switch once more. The sign-off's figures of release 2.0 and of the
release 2.1 layout are split by kind below. The SRAM part is the Liberty
views' own, without the 50 mW that the limits add.

===========================  ==========  ==========  ==========  ==========
Kind                         2.0, 80     2.1, 80     2.0, 90     2.1, 90
                             MHz (mW)    MHz (mW)    MHz (mW)    MHz (mW)
===========================  ==========  ==========  ==========  ==========
Clock trees                  11.63       12.71       13.02       14.24
Registers                    15.56       17.07       17.42       19.11
Combinational logic          23.89       22.24       26.86       25.01
SRAM views                   33.24       15.71       37.38       17.65
Liberty total                84.32       67.73       94.68       76.01
Sign-off figure              134.32      117.73      144.68      126.01
Goal                         \-          125.9       \-          135.2
===========================  ==========  ==========  ==========  ==========

The Liberty part falls by 16.6 mW (19.7%) at 80 MHz and by 18.7 mW (19.7%)
at 90 MHz, against the goal of 10%. The SRAMs save 17.5 and 19.7 mW. The
320 new registers and 20 clock gates add 2.6 and 2.9 mW to the registers
and the trees, and the combinational logic draws 1.7 and 1.9 mW less. The
split of that last figure by unit was not made. All 20 SRAM clock pins are
behind a gate. The 3,070 registers behind a gate are unchanged, which is
53.7% of the 5,721 functional registers of 2.0, 50.8% of the 6,039 of 2.1
and 50.3% of the 6,107 of release 5.0 (``scripts/report_gated_registers.py``
on the routed netlists, the last on the 80 MHz sign-off netlist of
run 052). The SRAM figures are estimates, because the SRAMs have a
typical view only, and they rest on the one workload of the testbench.

6 Design review
===============

The change was taken through the cases of the design review before its
RTL was committed: a gate enable on the one-cycle tile lookup, grant and
address path at 11.111 ns, backpressure from ``pix_ready`` in each cycle
of a beat, a frame start, each reset alone and in mid-traffic with a gate
closed, scan shift and capture with every gate open, the SRAM data that
return after the falling edge, and the pass-through bus under a gate. The
findings and the tests that cover them are in the design review, section 3.

7 Wide-bank derivative
======================

The estimate of the wide-bank derivative's bank power (specification,
section 10) was made before the derivative was built, from the kit's
typical Liberty view and the workload of release 3.1, and its figures are
kept below as it was made. Port 0 of a 32 x 256 bank only writes, one word
for each of the 32 beats of a tile that fall in its pair. Port 1 only
reads, and its clock runs for a word other than the one it read last. The
estimates behind the table below are these:

* the derivative runs the workload in about 77,900 cycles, against 90,101
  in release 3.1,
* each bank takes 3,584 writes, 32 for each of the 112 image tiles of run
  040,
* each port 1 reads about 12,000 to 18,000 words. A bank's word changes
  about once in 8 cells where the windows move along x and once in 5 where
  they move along y. A further read follows each write to the bank and
  each change of the slot table, which clear its held word. At ox mod 4 = 0
  one bank of each pair is not read.

The estimated power of one bank at the workload is listed below, with
release 3.1 from the port clock edges of section 3 (90,390 cycles).

==========================  ==============  ==============  ==============  ==============
Port                        3.1, 80 MHz     3.1, 90 MHz     Wide, 80 MHz    Wide, 90 MHz
                            (mW)            (mW)            (mW), estimate  (mW), estimate
==========================  ==============  ==============  ==============  ==============
Port 0                      1.005           1.130           0.071           0.079
Port 1                      0.619           0.696           0.24 to 0.35    0.27 to 0.40
Leakage                     0.010           0.010           0.010           0.010
Bank                        1.63            1.84            0.32 to 0.44    0.36 to 0.49
Eight banks                 13.1            14.7            2.5 to 3.5      2.8 to 3.9
==========================  ==============  ==============  ==============  ==============

The estimate put the banks 9.6 to 10.6 mW below the 8 x 1024 banks in the
Liberty figure at 80 MHz and 10.8 to 11.9 mW below at 90 MHz. The sign-off
adds 5 mW for each macro whatever its activity, so its total falls by the
same amounts. The held words take 256 register bits against 128, and the
write register replaces the two-entry write queue. Neither is counted in
the estimate.

The layouts of run 052 give the measured figures below, from ``make
OUTLINE=wide power`` and ``make power`` on their sign-off runs, at the
workload placement (78,305 cycles in the derivative and 89,276 in the
released build). Each row is the mean of the eight banks, from the
Liberty power on each port's clock pin, and the third row holds the other
pins and the leakage.

==========================  ==============  ==============  ==============  ==============
Port                        5.0, 80 MHz     5.0, 90 MHz     Wide, 80 MHz    Wide, 90 MHz
                            (mW)            (mW)            (mW)            (mW)
==========================  ==============  ==============  ==============  ==============
Port 0                      1.043           1.173           0.070           0.079
Port 1                      0.638           0.718           0.321           0.361
Other pins and leakage      0.021           0.023           0.017           0.018
Bank                        1.70            1.91            0.41            0.46
Eight banks                 13.6            15.3            3.3             3.7
==========================  ==============  ==============  ==============  ==============

The derivative's banks draw 10.4 mW less than the 8 x 1024 banks of the
same run at 80 MHz and 11.6 mW less at 90 MHz, within the estimate. Port 0
meets the estimate, and port 1 lies in the upper part of its range. The port
clock edges of the derivative were not counted. The whole block's power is
in the integration datasheet, section 14.4, where the derivative's logic
draws 2.0 mW more than the released build's at 80 MHz, most of it in its
clock trees.
