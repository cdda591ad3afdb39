Low-power revision
------------------

The revision keeps release 1.1's function and targets and gates the clock of
every memory by its accesses, with a few register gates beside them (Tunny-AEAD
design specification, sections Memory clock gating and Register clock
gating). It is built afresh from the RTL with the flow of release 1.1 and
the same outline. Its layout is lp2.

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
margin by sign-off's reading.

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
instances and the clock hooks of commit 3c3bec1 (tc5) it rose to 12,885. Every added buffer lies
on a scan chain link (a flop's output into the next flop's scan input), in
all units, so the tree that serves the memory gates also spreads the
arrivals of neighbouring chain flops further. The buffers cost area (67.3%
against 66.3% utilization after the tree) and some power, because a chain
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
Release 1.1's figures are run a3 on layout x2 and the revision's run a4 on
lp2. Sign-off's own power reading (with its extraction) is in the table at
the end.

RESULTS_POWER_UNITS

Flops behind a clock gate (``make gate-share``): 16,976 of 19,332 (87.8%) on
x2, and 18,768 of 19,335 (97.1%) on lp1. The gates added to registers saved
most in the session table (its valid bits and key lengths, 2.7 mW of
sequential power on x2) and in the parser (its header skid).

Power of the bench runs
~~~~~~~~~~~~~~~~~~~~~~~

RESULTS_RUNS

With every memory clocked by its accesses, the run that moves most data
draws most. Throughput stays within 1.25 times the workload, so the IR check
at 1.25 times the workload's load still covers every run of the bench.

Sign-off
~~~~~~~~

RESULTS_SIGNOFF
