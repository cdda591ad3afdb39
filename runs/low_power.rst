Low-power revision
------------------

The revision keeps release 1.1's function and targets and gates the clock of
every memory by its accesses, with a few register gates beside them (Tunny-AEAD
design specification, sections Memory clock gating and Register clock
gating). It is built afresh from the RTL with the flow of release 1.1 and
the same outline. Its layout is lp3.

Folding release 1.1's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's patches went into the sources at commit 1f0e1c9: the counters
into ``rtl/``, the bench into ``tb/`` and ``design.json``, and the unit
testbenches into ``tests/unit/``. The folded files equal the patched copy of
release 1.1 byte for byte, and run qf1 proved the folded RTL equal to layout
x2's routed netlist (EQUIVALENT, 40 s, 17 macros compared at their pins).
``signoff lock`` passes, and ``make unit`` passes 22 of 22 runs, release
1.0's failing combiner testbench among them.

Routed repair on sign-off's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's routed repair timed on the layout tool's extraction, which read
hold 1 to 2 ps above sign-off's. The stage now writes the DEF, extracts it
with OpenROAD as sign-off does and reads the parasitics back for every corner,
before the repair and after each round, with 10 ps of hold in both modes.
Run t1 rebuilt release 1.0's layout h3 from its tree with the new stage and
compared the stage's last round with ``signoff run --only slack,electrical``
on the result, in ps:

============  ===================  ===================
mode, corner  stage: setup, hold   sign-off: setup, hold
============  ===================  ===================
func SS       +18.9, +28.9         +19.1, +28.9
func FF       +166.7, +11.8        +166.4, +11.8
shift SS      +2206.9, +28.9       +2205.3, +28.9
shift FF      +2585.4, +10.2       +2584.9, +9.8
============  ===================  ===================

The parasitics must be read ahead of the SDC, because the SDC picks the
reference of its port budgets from the clock arrivals as it is read. Read the
other way, the stage put port hold at FF 2.4 ps above sign-off's. Each
extraction takes about 1.5 minutes, so the stage takes 3 to 6 minutes where
release 1.1's took about 30 s. Shift hold at FF stays 0.2 ps under the
margin by sign-off's reading. The stage's stops were seen once each in t1,
on a copy of the start database: a missing extractor, an extractor that
writes nothing, an empty SPEF and a SPEF cut off at 7,348 of 119,008 nets.
``make routed-repair-cases`` now repeats them on a copy of the routed
database (run rr1), and CI runs it after routing. Every case stops at the first
extraction, once the database is read and written as DEF, so the four took
9 s together on lp3. The SPEF that is cut is half of the routed layout's
own, which gave 65,926 of 124,968 nets there. The stage used to stop on a
missing and an empty SPEF with one message, and the target failed on the
empty case until the stage told the two apart.

Memory gates in the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first netlist with the memory gates (commit 3c3bec1's RTL) was taken to
the clock tree three ways, and release 1.1's RTL once beside them. Arrivals
are the project's latency check on the tree's database with estimated
parasitics at SS, which read 30 to 110 ps above the routed figures:

========================================  ===========  ==========  ===========
tree                                      registers    macro pins  hold buffers
                                          (ps)         (ps)        at the tree
========================================  ===========  ==========  ===========
tc0, release 1.1's RTL, pins hung on      295 to 380   226 to 437  8,470
leaf nets through a BUFx12
tc1, gates beside their pins, driven by   278 to 368   303 to 366  13,785
the tree builder as sinks
tc2, gates beside their pins, hung on     293 to 390   234 to 414  15,079
leaf nets
tc3, gates beside their pins, hung on     \-           \-          15,636
leaf nets through a BUFx12
========================================  ===========  ==========  ===========

The tree builder gives each gated net a root buffer of its own (BUFx12 or
BUFx8) beside the gate, and balances the branch with the registers, so the
macro pins fall within the registers' range. The long wires from leaf nets
to gates beside the macros spread the pins over 149 ps, so tc1's way was
taken (``flow/before_clock_tree.tcl``). The BUFx12 after each gate stays,
because the tree builder balanced the branch with it.

The gated netlists took 4,400 to 7,200 more hold buffers at the tree than
release 1.1's RTL. Two more trees, built from working trees on commit 357d9de
(release 1.1's RTL), found the cause: with only the clock gate wrapper
changed (tc4) the count stayed at 8,470, and with the memory wrappers, their
instances and the clock hooks of commit 3c3bec1 (tc5) it rose to 12,885. The largest groups of
added buffers, in every unit whose count rose, lie on scan chain links (a
flop's output into the next flop's scan input), so the tree that serves the memory gates also spreads the
arrivals of neighbouring chain flops further. The buffers cost area (67.3%
utilization after the tree in tc1, against 66.3% for release 1.1's h3 at
the same stage) and some power, because a chain
link carries the launching flop's functional toggles. Stitching chains by
clock branch was not tried.

Scan enable fanout
~~~~~~~~~~~~~~~~~~

CI on commit 68025dd failed its floorplan check: the placement's repair had
left one net of the scan enable tree on 96 enable pins, over the check's
limit of 64. The hook after the placement's repair now splits every such net
into groups of nearby enable pins behind a BUFx4 each (6 buffers, fanout at
most 54) and the check passes. Layout lp1 (commit dd0a15e) was built before
that change and lp2 (commit c596813) after it.

Power by unit
~~~~~~~~~~~~~

``make activity`` on the routed netlists, with the flow's SPEF, at TT, in mW.
Release 1.1's figures are run a3 on layout x2 (the scripts of commit
559acb4) and the revision's run a4 on lp2 (commit 87d7fb9). Sign-off's own power reading (with its extraction) is in the table at
the end.

=========================  =====================  =====================
unit                       release 1.1, x2 (a3)   revision, lp2 (a4)
=========================  =====================  =====================
``u_release``              49.77                  23.38
``u_session``              44.97                  18.94
``u_orderer``              28.03                  4.44
``u_keystream.u_ring``     16.77                  17.44
``u_ghash``                10.73                  10.77
clock tree                 6.50                   4.49
``u_parser``               2.68                   1.61
``u_output``               1.14                   0.94
``u_combiner``             1.12                   1.21
other units                1.44                   1.57
=========================  =====================  =====================

=========================  =====================  =====================
group                      release 1.1, x2 (a3)   revision, lp2 (a4)
=========================  =====================  =====================
clock                      6.67                   4.68
sequential                 12.78                  9.20
combinational              25.83                  26.14
macros, Liberty            80.27                  7.17
macros, fixed estimates    37.60                  37.60
standard cells             45.28                  40.02
total                      163.15                 84.79
=========================  =====================  =====================

Of the macros' Liberty power on x2, 78.0 mW was internal power of their
clock pins. With the gates, each release bank is clocked in 15% of the
cycles of the workload (0.59 mW a bank), the header register files' read
clocks in about 1.5% and the session SRAMs and the completion file in under
0.2% (run a4). The 37.6 mW
of fixed estimates (3.0, 2.0 and 1.2 mW a macro, from the locked limits)
do not follow the activity, and are now 44% of the block's power.

Flops behind a clock gate (``scripts/gate_share.py``): 16,976 of 19,332
(87.8%) on x2 (run g1, commit 559acb4), and 18,768 of 19,335 (97.1%) on lp1
(run g2, commit dd0a15e's layout), whose flops and gates lp2 and lp3 keep. The gates added to registers saved
most in the session table (its valid bits and key lengths, 2.7 mW of
sequential power on x2) and in the parser (its header skid).

Power of the bench runs
~~~~~~~~~~~~~~~~~~~~~~~

``make activity ACTIVITY_RUN=RUN``, TT, flow's SPEF, in mW. Release 1.1's
figures are run a3 on x2 and the revision's run a4 on lp2, as above:

==========  ========  ==========  ======  ========  ==========  ======
run         x2 total  x2 / work-  lp2     lp2       lp2 cells   lp2 /
                      load        total   macros                work-
                                                                load
==========  ========  ==========  ======  ========  ==========  ======
workload    163.15    1.00        84.79   44.77     40.02       1.00
throughput  173.54    1.06        98.53   47.31     51.22       1.16
mix         155.47    0.95        76.79   44.06     32.72       0.91
keyload     144.05    0.88        65.57   44.57     21.01       0.77
==========  ========  ==========  ======  ========  ==========  ======

Run a5 repeated the four runs on the release layout lp3, with the scripts
of the release commit 68c0e3a on its clean clone, after the release run sr5:

==========  ======  ========  ==========  ========
run         lp3     lp3       lp3 cells   lp3 /
            total   macros                workload
==========  ======  ========  ==========  ========
workload    83.58   44.77     38.82       1.00
throughput  97.03   47.30     49.72       1.16
mix         75.84   44.06     31.78       0.91
keyload     65.14   44.57     20.57       0.78
==========  ======  ========  ==========  ========

Every run annotated all 454,166 cell pins of lp3. The workload's 83.6 mW
lies 0.8 mW over sign-off's 82.8 mW on the same layout (sr5), which uses
its own extraction and its own run of the bench for the activity.

With every memory clocked by its accesses, the run that moves most data
draws most. Throughput stays within 1.25 times the workload, so the IR check
at 1.25 times the workload's load still covers every run of the bench.

Sign-off
~~~~~~~~

Run so2 (``make signoff SIGNOFF_ARGS=--record`` on layout lp2, commit
c596813) passed 27 checks and failed one: electrical, on ``presetn``, which
met logic with no buffer between (``port_buffers``). The power goals passed
(8 of 8 goals). The run wrote the record into ``runs/signoff.csv``. Layout
lp3 (commit dcf9b9c) adds the reset ports' buffer, and run sl3
(``signoff run --only slack,electrical`` on lp3) passed both checks. The
revision's figures against release 1.1's, each from the sign-off run named:

=================================  ====================  ====================
figure                             release 1.1, x2       revision
                                   (sx3)                 (so2 on lp2; sl3 on
                                                         lp3 for slack)
=================================  ====================  ====================
setup at SS, func                  +17.1 ps              +27.6 ps; +26.8 ps
setup at SS, shift                 +2172.4 ps            +2244.8 ps; +2187.9 ps
hold at FF, func                   +13.8 ps              +10.8 ps; +10.2 ps
hold at FF, shift                  +9.9 ps               +10.8 ps; +10.1 ps
hold at SS, both modes             +28.9 ps              +30.3 ps; +24.7 ps
power on the workload at TT        162.7 mW              84.0 mW
macros                             118.0 mW              44.8 mW
standard cells                     44.6 mW               39.3 mW
leakage                            2.39 mW               2.46 mW
workload energy                    2,314 nJ              1,196 nJ
IR drop at 1.0 times, worst rail   12.8 mV (1.83%)       5.2 mV (0.74%)
IR at 1.25 times, VDD and VSS      13.7 and 16.0 mV      6.5 and 5.5 mV
clock latency at SS                283.8 ps              287.5 ps
cells after synthesis              97,138                97,463
placed cells                       117,442               124,031
registers                          19,332                19,335
standard-cell area                 17,004 um2            17,655 um2
final utilization                  66.7%                 68.0%
starting utilization               62.8%                 63.0%
SLVT share                         14.0%                 14.5%
DRC, LVS                           0, clean              0, clean
lines and branches covered         99.86%, 99.61%        99.86%, 99.61%
mutants caught, all and control    100%, 95%             100%, 95%
=================================  ====================  ====================

The release run sr4 on lp3 (``runs/release.rst``, section Release 1.2) read
82.8 mW on the workload, 38.0 mW in the standard cells, 9.7% SLVT and 67.6%
final utilization, with the slack of sl3; its record check failed because
the record above is lp2's.

The IR maps at 1.25 times are ``doc/ir_vdd.png`` and ``doc/ir_vss.png``,
from so2's voltages (``make ir-maps``). The worst VDD drop lies in the
south-east corner at (246.3, 24.6) um, and the worst VSS drop at (167.1,
126.4) um.

The project's clock check on lp2, with the flow's SPEF in ``func``:

==============  ===============  ===============
sinks of clk    SS               FF
==============  ===============  ===============
18,891          250.2 to         146.4 to
registers       328.7 ps         194.4 ps
20 memory       267.3 to         154.3 to
clock pins      320.9 ps         189.3 ps
==============  ===============  ===============

The latest macro pin arrives 59 ps under the 380 ps cap and within the
registers' range, with the macro pins spread over 15.1 ps at SS, against 97.6
ps on h3 (run q2). The closest hold path at FF is the release skid's write data into
a release bank, +10.2 ps on lp3. In so2 the project's checks of shift-mode
latency and scan shift did not run to the end, because the layout folder was
rebuilt for lp3 while they ran, and they were not repeated on lp2. The
release run repeats every own check on lp3.

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

Run v5 (``make handoff handoff-latency handoff-budgets handoff-arcs`` on lp3,
the scripts of commit 8b48dfc)
built the views of release 1.2 and read them as run v4 read release 1.1's.
The netlist holds 123,262 instances, the physical netlist 263,001 cells
(139,739 of them with supply pins only), and each SPEF 141.6 pF of wire
capacitance on 124,968 nets.
With the hand-off parasitics, which are sign-off's extraction, and the 5%
derate, the registers' clock arrives at 268.8 to 342.0 ps at SS and the 20
macro pins at 283.7 to 342.0 ps, 38.0 ps under the cap. The project's clock
check on the flow's SPEF read lp2 about 13 ps earlier (328.7 ps at the
latest register). The model's setup and hold arcs equal flat timing to
0.1 ps, and its clock-to-output arcs, with the tile's 5% cell derate on the
instance, come within 0.6 ps. The integration notes give the tables.
