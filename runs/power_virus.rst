Power-virus activity
--------------------

Run a1 is ``make activity`` on the routed netlist of layout f1 (commit
28984ca). It runs the bench's workload test (``+test=workload``), which
loads six AES-256 sessions with random keys, sends 24 encrypt requests of
4 KB of random data, each on another session than the one before, and
loads a new key every four requests. ``clk`` runs at 690 ps and ``pclk`` at
4 ns. The cells are simulated from the kit's models and the memories from
the bench's models. The run lasted 14,225.117 ns, the length of sign-off's
workload in run sf4, printed 666 beats per 1000 cycles and ended in
BENCH PASS. Its activity (SAIF) was read into a timing session at TT on the
routed database with its SPEF, the functional SDC, and the TT Liberty of the
LVT, RVT and SLVT cells and of the three memories.

Two faults of the first attempts were fixed in the target. From X the
netlist held an unknown handshake output after 758.7 ns
(``BENCH FAIL unknown value on a handshake output``), so the registers now
start from random values of seed 1, as in sign-off's gate-level runs. The
first SAIF then annotated 4,071 of 442,499 pins, mostly ports and memory
pins, because the simulator writes no activity inside a module that holds a
specify block, and every kit cell has one. ``scripts/power_cells.py`` writes
the cell models without those blocks and drives the delayed pins of their
timing checks from the pins themselves. Every pin was then annotated::

    power_report: 442499 of 442499 pins annotated (100.00%), limit 95%

The target fails below 95%, and ``make activity-cases`` shows it failing on
a SAIF of six ports. Without the specify blocks the simulation takes 15 to
17.5 minutes instead of under two. The whole target took 18.1 and
15.5 minutes in two runs, which gave the same figures, with the timing
session on two threads.

Power by group
~~~~~~~~~~~~~~

================================  ==========  ============
group (mW)                        a1          sign-off sf4
================================  ==========  ============
clock                             6.88        6.73
sequential                        12.91       12.86
combinational                     25.59       25.13
macros, Liberty power             80.27       80.43
macros, estimates added           37.60       37.60
total                             163.26      162.76
================================  ==========  ============

Internal, switching and leakage power are 102.75, 20.52 and 2.39 mW in a1,
against 102.77, 20.00 and 2.39 mW in sf4. Both leave out the estimates. The
simulator runs in four states, and the bench's memory models hold their read
data unknown for most of the run (86% of it on ``rd_out[0]`` of release
bank 0). No toggle is counted while a pin is unknown, so the macros'
switching power is 0.07 mW against 0.23 mW in sf4. The clock and
combinational groups read 2% above sf4, which was not traced further.

Power by unit
~~~~~~~~~~~~~

Synthesis keeps the unit in the names of registers, clock gates and macros
only. Of the 117,432 logic cells and macros, 95,938 are numbered, and
``scripts/power_units.py`` gives each of them the unit of the nearest named
cells that it drives (95,570 cells), else that of its drivers (368). The
buffers of the clock tree are listed on their own. The script checks that
the instances of each group add up to the group's figure within 0.5%.

========================================  =======  ======  ======  ======  ======  =========  ======  =====
unit (mW)                                 cells    clock   seq.    comb.   macro   estimate   total   share
========================================  =======  ======  ======  ======  ======  =========  ======  =====
``u_release``                             2,321    0.01    0.25    1.25    32.33   16.00      49.84   30.5%
``u_session``                             14,272   0.00    2.73    0.05    24.17   18.00      44.94   27.5%
``u_orderer``                             7,400    0.04    0.52    0.09    23.78   3.60       28.03   17.2%
AES ring (``u_keystream.u_ring``)         37,498   0.03    3.21    13.44   \-      \-         16.68   10.2%
``u_ghash``                               20,032   0.01    2.95    7.71    \-      \-         10.68   6.5%
clock tree                                1,628    6.71    \-      \-      \-      \-         6.71    4.1%
``u_parser``                              5,837    0.02    1.12    1.46    \-      \-         2.60    1.6%
``u_combiner``                            4,679    0.02    0.55    0.62    \-      \-         1.19    0.7%
``u_output``                              3,425    0.02    0.87    0.29    \-      \-         1.17    0.7%
``u_keystream.u_ks_queue``                2,879    0.01    0.27    0.25    \-      \-         0.52    0.3%
``u_keystream.u_key_expand``              11,666   0.02    0.14    0.28    \-      \-         0.45    0.3%
``u_keystream``, the rest                 2,207    0.01    0.17    0.11    \-      \-         0.29    0.2%
``u_keystream.u_tm_queue``                991      0.00    0.07    0.04    \-      \-         0.11    0.1%
``u_apb``                                 1,386    0.00    0.05    0.01    \-      \-         0.06    0.0%
``u_tag``                                 1,193    0.00    0.00    0.00    \-      \-         0.01    0.0%
reset synchronizers, APB clock mux        18       0.00    0.01    0.00    \-      \-         0.01    0.0%
total                                     117,432  6.88    12.91   25.59   80.27   37.60      163.26
========================================  =======  ======  ======  ======  ======  =========  ======  =====

The AES ring and GHASH draw 27.4 mW of the 45.4 mW of the standard cells,
and the ring takes 53% of the combinational power.

What the macro figure contains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's report for sf4 gives ``power_mw`` 162.8 and ``macro_power_mw``
118.0, with internal, switching and leakage power of 102.8, 20.0 and 2.4 mW,
which add up to 125.2 mW. The macro figure is the memories' own Liberty
power, 80.43 mW, with the specification's estimates of 37.60 mW added
(80.43 + 37.60 = 118.03 mW, and 125.16 + 37.60 = 162.76 mW). By macro, from
the instance table of sf4's power check:

=====================  =====  ========  =========  =======  =======  ========  ======
macro (mW)             count  internal  switching  leakage  Liberty  estimate  total
=====================  =====  ========  =========  =======  =======  ========  ======
``fakeram_256x128``    6      23.39     0.00       0.77     24.17    18.00     42.17
``fakeram_256x64``     8      31.23     0.22       1.03     32.48    16.00     48.48
``fakeregfile_64x64``  3      23.39     0.00       0.39     23.78    3.60      27.38
all                    17     78.02     0.23       2.19     80.43    37.60     118.03
=====================  =====  ========  =========  =======  =======  ========  ======

The internal power is the clock pins'. Each view charges 1.345 pJ at every
rising and every falling edge of a clock pin, against 0.013 pJ on a data
pin, so each memory draws 3.90 mW at 690 ps whether it is accessed or not,
and each register file 7.80 mW on its two clock pins (``rclk``, ``wclk``).
Leakage is 128.9 uW per macro. The bad case of six annotated ports still
reads 80.6 mW in the macros. The views thus already charge every memory at
the full clock rate, and the estimates come on top of that. With the
estimates in place of the views' power, sf4's workload would read 82.3 mW.
The views are typical only and the added figures are estimates, so every
macro figure here is an estimate.

Macro current in the drop analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was read from the drop analysis files of sf4 and not run again. The
analysis is given one power per instance, which adds up to 162.76 mW on
each rail, 118.03 mW of it on the macros. A macro's figure is its Liberty
power with its estimate added, 9.126 mW for
``u_orderer.u_sram_completion.u_macro`` (7.926 + 1.2 mW). The segment
currents show that current entering over the macro's M4 supply pins, not at
one point. On VDD the 13.04 mA of that register file (9.126 mW at 0.70 V)
rises through 54 vias from M4 to M5 spread over its 8.36 x 28 um, 0.13 to
0.41 mA each, and the 8.66 mA of release bank 0 through 165 vias, 0.03 to
0.14 mA each. VSS shows the same. The voltage file gives one figure per
macro, at about its centre (208.91, 15.024 um for the completion register file,
whose outline runs from 204.73, 1.104 to 213.09, 29.104 um), and sign-off's
worst nodes are such entries::

    pass drop/VDD: 1.5467 % (at most 2.17), 10.8 mV at u_orderer.u_sram_header_low.u_macro (239.63, 15.024)
    pass drop/VSS: 1.8593 % (at most 2.17), 13 mV at u_orderer.u_sram_header_high.u_macro (224.27, 15.024)

The files do not say whether that figure is the worst of the macro's pin
nodes or their mean.

Workload of sign-off
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the same test. Its configuration names
``workload = "test=workload"``, its activity run in sf4 was started with
``+test=workload +period_ns=0.69``, and its log reads
``test workload, seed 1, clk period 0.690 ns`` with 24 requests completed
and 666 beats per 1000 cycles. The IR maps of ``make check-ir`` scale the
voltages of sign-off's drop analysis, so they rest on that workload too.

Not run
~~~~~~~

Only seed 1 was run, at TT and in the functional mode. Sign-off takes its
activity from its own two-state simulation, not from this SAIF, and no drop
analysis was run on a1's power. Glitches are not counted, since the
simulation has no delays. The split of numbered cells by unit follows the
rule above and is not a measurement of the units.
