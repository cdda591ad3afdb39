Power-virus activity
--------------------

Run a2 is ``make activity`` on the routed netlist of layout h3 (commit
896db4e), with ``CHECK_RESULTS`` set to h3's results, so that the netlist,
the database and the SPEF are all h3's. It runs the bench's workload test
(``+test=workload``), which loads six AES-256 sessions with random keys,
sends 24 encrypt requests of 4 KB of random data, each on another session
than the one before, and loads a new key every four requests. ``clk`` runs
at 690 ps and ``pclk`` at 4 ns. The cells are simulated from the kit's models
and the memories from the bench's models. The run lasted 14,225.117 ns, the
length of sign-off's workload in run sh3, printed 666 beats per 1000 cycles
and ended in BENCH PASS. Its activity (SAIF) was read into a timing session
at TT on the routed database with the flow's SPEF, the functional SDC, and
the TT Liberty of the LVT, RVT and SLVT cells and of the three memories.

Two faults of the first attempts were fixed in the target. From X the
netlist held an unknown handshake output after 758.7 ns
(``BENCH FAIL unknown value on a handshake output``), so the registers now
start from random values of seed 1, as in sign-off's gate-level runs. The
first SAIF then annotated 4,071 of 442,499 pins of layout f1, mostly ports
and memory pins, because the simulator writes no activity inside a module
that holds a specify block, and every kit cell has one.
``scripts/power_cells.py`` writes the cell models without those blocks and
drives the delayed pins of their timing checks from the pins themselves.
Every pin is now annotated, in a2 as well::

    power_report: 441863 of 441863 pins annotated (100.00%), limit 95%

The target fails below 95%, and ``make activity-cases`` shows it failing on
a SAIF of six ports. All four of those cases passed in a2. Without the
specify blocks the simulation is much slower than the under two minutes it
takes with them. The whole target took 12.4 minutes in a2, 11.7 of them in
the simulation on one thread, with the timing session on two threads.

Power by group
~~~~~~~~~~~~~~

================================  ======  ============  ==========
group (mW)                        a2      sign-off sh3  difference
================================  ======  ============  ==========
clock                             6.67    6.52          +2.3%
sequential                        12.78   12.74         +0.4%
combinational                     25.83   25.38         +1.7%
macros, Liberty power             80.27   80.42         -0.2%
macros, estimates added           37.60   37.60         0
total                             163.15  162.66        +0.3%
================================  ======  ============  ==========

Internal, switching and leakage power are 102.71, 20.45 and 2.39 mW in a2,
against 102.73, 19.94 and 2.39 mW in sh3. Both leave out the estimates. Run
a1, the same target on layout f1 (commit 28984ca), gave 163.26 mW against
162.76 mW in sign-off's run sf4 on that layout.

The clock group reads 2.3% above sh3, and the difference lies in the
switching power: 4.17 against 4.02 mW in the clock group and 14.69 against
14.24 mW in the combinational group. The target reads the flow's SPEF of
h3, while sign-off extracts its own TT parasitics from the same layout. The
flow's file holds 154.7 pF of net capacitance on 119,130 nets, against
140.8 pF on 119,106 nets in sign-off's TT file, and 9.40 against 8.52 pF on
the 1,461 clock nets. The same SAIF was read once more with sign-off's TT
parasitics of sh3 in place of the flow's (the power report alone, outside
the target):

================================  ================  ====================  ============
group (mW)                        a2, flow's SPEF   a2, sign-off's SPEF   sign-off sh3
================================  ================  ====================  ============
clock                             6.67              6.52                  6.52
sequential                        12.78             12.71                 12.74
combinational                     25.83             25.32                 25.38
macros, Liberty power             80.27             80.27                 80.42
total with the estimates          163.15            162.42                162.66
================================  ================  ====================  ============

With the same parasitics every group is within 0.3% of sh3. The rest of the
macro difference is switching power, 0.06 mW in a2 against 0.21 mW in sh3.
The simulator runs in four states, and the bench's memory models hold their
read data unknown for most of the run (86% of it on ``rd_out[0]`` of release
bank 0). No toggle is counted while a pin is unknown. The other tables of
this record keep the flow's SPEF, which the target reads.

Power by unit
~~~~~~~~~~~~~

Synthesis keeps the unit in the names of registers, clock gates and macros
only. Of the 117,391 logic cells and macros of h3, 96,096 are numbered, and
``scripts/power_units.py`` gives each of them the unit of the nearest named
cells that it drives (95,723 cells), else that of its drivers (373). The
buffers of the clock tree are listed on their own. The script checks that
the instances of each group add up to the group's figure within 0.5%.

========================================  =======  ======  ======  ======  ======  =========  ======  =====
unit (mW)                                 cells    clock   seq.    comb.   macro   estimate   total   share
========================================  =======  ======  ======  ======  ======  =========  ======  =====
``u_release``                             2,240    0.01    0.25    1.19    32.33   16.00      49.77   30.5%
``u_session``                             13,511   0.00    2.73    0.07    24.17   18.00      44.97   27.6%
``u_orderer``                             7,467    0.04    0.52    0.08    23.78   3.60       28.03   17.2%
AES ring (``u_keystream.u_ring``)         37,644   0.03    3.31    13.43   \-      \-         16.77   10.3%
``u_ghash``                               20,573   0.01    2.75    7.97    \-      \-         10.73   6.6%
clock tree                                1,497    6.49    \-      \-      \-      \-         6.49    4.0%
``u_parser``                              6,196    0.02    1.13    1.54    \-      \-         2.68    1.6%
``u_output``                              3,382    0.01    0.86    0.26    \-      \-         1.14    0.7%
``u_combiner``                            4,331    0.02    0.52    0.59    \-      \-         1.12    0.7%
``u_keystream.u_ks_queue``                2,817    0.01    0.27    0.22    \-      \-         0.50    0.3%
``u_keystream.u_key_expand``              12,200   0.02    0.15    0.32    \-      \-         0.48    0.3%
``u_keystream``, the rest                 2,103    0.01    0.17    0.13    \-      \-         0.31    0.2%
``u_keystream.u_tm_queue``                993      0.00    0.07    0.03    \-      \-         0.10    0.1%
``u_apb``                                 1,262    0.00    0.05    0.01    \-      \-         0.06    0.0%
``u_tag``                                 1,152    0.00    0.00    0.00    \-      \-         0.01    0.0%
reset synchronizers, APB clock mux        23       0.00    0.01    0.00    \-      \-         0.01    0.0%
total                                     117,391  6.67    12.78   25.83   80.27   37.60      163.15
========================================  =======  ======  ======  ======  ======  =========  ======  =====

The AES ring and GHASH draw 27.5 mW of the 45.3 mW of the standard cells,
and the ring takes 52% of the combinational power.

What the macro figure contains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's report for sh3 gives ``power_mw`` 162.66 and ``macro_power_mw``
118.02, with internal, switching and leakage power of 102.73, 19.94 and
2.39 mW, which add up to 125.06 mW. The macro figure is the memories' own
Liberty power, 80.42 mW, with the specification's estimates of 37.60 mW
added (80.42 + 37.60 = 118.02 mW, and 125.06 + 37.60 = 162.66 mW). By
macro, from the instance table of sh3's power check:

=====================  =====  ========  =========  =======  =======  ========  ======
macro (mW)             count  internal  switching  leakage  Liberty  estimate  total
=====================  =====  ========  =========  =======  =======  ========  ======
``fakeram_256x128``    6      23.39     0.00       0.77     24.17    18.00     42.17
``fakeram_256x64``     8      31.23     0.21       1.03     32.47    16.00     48.47
``fakeregfile_64x64``  3      23.39     0.00       0.39     23.78    3.60      27.38
all                    17     78.02     0.21       2.19     80.42    37.60     118.02
=====================  =====  ========  =========  =======  =======  ========  ======

The internal power is the clock pins'. Each view charges 1.345 pJ at every
rising and every falling edge of a clock pin, against 0.013 pJ on a data
pin, so each memory draws 3.90 mW at 690 ps whether it is accessed or not,
and each register file 7.80 mW on its two clock pins (``rclk``, ``wclk``).
Leakage is 128.9 uW per macro. The bad case of six annotated ports still
reads 80.6 mW in the macros of h3. The views thus already charge every
memory at the full clock rate, and the estimates come on top of that. With
the estimates in place of the views' power, sh3's workload would read
82.2 mW. The views are typical only and the added figures are estimates, so
every macro figure here is an estimate.

Macro current in the drop analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This was read from the drop analysis files of sh3 and not run again. The
analysis is given one power per instance for 117,391 instances, which adds
up to 162.66 mW on each rail, 118.02 mW of it on the macros. A macro's
figure is its Liberty power with its estimate added, 9.126 mW for
``u_orderer.u_sram_completion.u_macro`` (7.926 + 1.2 mW). The segment
currents show that current entering over the macro's M4 supply pins, not at
one point. On VDD the 13.04 mA of that register file (9.126 mW at 0.70 V)
rises through 54 vias from M4 to M5 spread over its 8.36 x 28 um, 0.14 to
0.41 mA each, and the 8.65 mA of release bank 0 through 165 vias, 0.03 to
0.14 mA each. On VSS the same currents pass through 57 vias of 0.10 to
0.57 mA and 165 vias of 0.02 to 0.13 mA. The voltage file gives one figure
per macro, at about its centre (209.288, 15.024 um for the completion
register file, whose outline runs from 205.108, 1.104 to 213.468,
29.104 um), and sign-off's worst nodes are such entries::

    pass drop/VDD: 1.5611 % (at most 2.17), 10.9 mV at u_orderer.u_sram_header_low.u_macro (240.008, 15.024)
    pass drop/VSS: 1.8263 % (at most 2.17), 12.8 mV at u_orderer.u_sram_header_high.u_macro (224.648, 15.024)

The files do not say whether that figure is the worst of the macro's pin
nodes or their mean.

Workload of sign-off
~~~~~~~~~~~~~~~~~~~~

Sign-off's power check runs the same test. Its configuration names
``workload = "test=workload"``, its activity run in sh3 was started with
``+test=workload +period_ns=0.69``, and its log reads
``test workload, seed 1, clk period 0.690 ns`` with 24 requests completed
and 666 beats per 1000 cycles. The IR maps of ``make check-ir`` scale the
voltages of sign-off's drop analysis, so they rest on that workload too.

Not run
~~~~~~~

Only seed 1 was run, at TT and in the functional mode. Sign-off takes its
activity from its own two-state simulation, not from this SAIF, and no drop
analysis was run on a2's power. The power report on sign-off's parasitics
was run once, outside the target, and the split by unit was not repeated on
it. Glitches are not counted, since the simulation has no delays. The split
of numbered cells by unit follows the rule above and is not a measurement
of the units.
