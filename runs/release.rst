Release 1.0
-----------

Run sr2 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit 0983520, the release commit, with ``signoff/pending`` empty. It
rebuilt the flow from an empty build folder to GDS in 5 minutes, giving a
DEF byte for byte equal to that of layout h3 and run sr1, and then ran the
complete sign-off with the release bars and the project's own checks. The
call took 60 minutes in all. Its verdict line::

    SIGNOFF PASS tunny_aead: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The five checks that had nothing to judge are the frozen database (the
configuration freezes nothing), antennas (the kit has no antenna rules),
rebuilt views (none is listed), hardened sub-blocks (none) and faults of
the project's own (none is listed). The record was compared this time: its
19 figures equal ``runs/signoff.csv`` as run sr1 wrote it.

=============  =====  =======  =============  =====  =======
check          items  seconds  check          items  seconds
=============  =====  =======  =============  =====  =======
lock           2      0        macros         15     1,660
design         14     105      grid           7      98
bench          16     1,264    routing        6      1,932
coverage       3      1,154    power          4      1,450
mutants        2      2,942    ir             2      1,766
gatesim        24     2,165    drc            3      2,829
size           2      45       lvs            7      308
equiv          6      372      corners        11     1,246
rtl            7      962      parasitics     3      1,241
structure      7      56       slack          36     1,246
crossings      6      688      clocks         13     2,089
placement      4      56       electrical     13     1,240
sdc            21     2,090    constrained    19     2,089
exceptions     3      2,088    goals          6      0
record         19     0
=============  =====  =======  =============  =====  =======

The seconds are the time from the start of the run at which each check
ended, with four checks running at a time.

Timing, the worst path of each mode (``timing/MODE/CORNER``)::

    setup/func/SS   0.019128 ns, u_ghash.factor[2][44]$_DFF_P_/QN to u_ghash.g_result[0].value[90]$_DFF_P_/D
    hold/func/FF    0.013779 ns, u_tag.res_tag[92]$_DFF_P_/QN to u_output.result_tag[45]$_DFF_P_/SI
    setup/shift/SS  2.2053 ns, apb_paddr[9] to u_apb.key_write[6]$_DFFE_PP_/D
    hold/shift/FF   0.007801 ns, u_apb.g_key[2].key_word[14]$_DFF_P_/QN to u_session.load_key[145]$_DFF_P_/SI

The worst setup path at SS, from ``setup.rpt``::

    29   18.7133    0.0294    0.0416    0.2996 ^ clkbuf_leaf_4__021005_/Y (BUFx12_ASAP7_75t_L)
    17   12.1927    0.1001    0.1483    0.4491 v u_ghash.factor[2][44]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
                    0.0402    0.0001    0.8827 ^ u_ghash.g_result[0].value[90]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
    21   12.5256    0.0285    0.0408    0.9504 ^ clkbuf_leaf_0__020823_/Y (BUFx8_ASAP7_75t_L)
                             -0.0210    0.9302   clock uncertainty
                             -0.0356    0.9018   library setup time
                                        0.0191   slack (MET)

Static IR drop at the workload's 162.7 mW (``ir``)::

    drop/VDD  1.5611 % (at most 2.17), 10.9 mV at u_orderer.u_sram_header_low.u_macro (240.008, 15.024)
    drop/VSS  1.8263 % (at most 2.17), 12.8 mV at u_orderer.u_sram_header_high.u_macro (224.648, 15.024)

DRC ran 258 rules of the kit's deck with 0 violations. As sign-off runs
it, the deck covered 103 of the die's 513 windows, and 160,423 markers in
14 rules that stock blocks break too were not judged. LVS traced the GDS's
metal and vias to the cells' pins, since ASAP7 has no LVS deck, with the
memories taken as their LEF pins::

    0 wires, vias or pins of the database are missing from the GDS
    0 cells differ between the GDS and the database
    0 of 491 ports lack their label on their pin
    0 shorts
    0 of 119790 nets open

The project's checks in the same call::

    check_floorplan: pass (starting utilization 63.0%, 16 chains of 1208 to 1209 flops)
    final utilization 66.7% (32029 of 48029 um2)
    slvt share 14.0% of 117374 standard cells, limit 32%, pass
    SS  func  clk  srams  20  199.5  326.2  96.5  380
    scan_tb: 16 chains, 19332 flops, longest 1209
    xcheck_tb: 200 cycles watched after reset, 0 unknown samples
    ir VDD: worst drop 13.7 mV at 1.25x (240.0, 15.0 um), limit 19 mV, pass
    ir VSS: worst drop 16.0 mV at 1.25x (224.6, 15.0 um), limit 19 mV, pass

The IR maps that ``make check-ir`` drew in this call from the release run's
voltages are byte for byte the ones in ``doc/``, which were drawn from run
sr1 on the same layout.

CI (``.ci/run`` with an empty ``HOME``, four threads) on a clean clone of
the release commit passed all ten steps in 26.9 minutes: bench, mutants and
coverage 539 s, placement 104 s, early sign-off 236 s, floorplan 12 s,
bad-input cases and the digit-queue proof 45 s, placed checks 3 s, the flow
through detailed routing and the routed repair to GDS 216 s, routed checks
3 s, equivalence 26 s, and the hand-off views with their generators' bad
cases 430 s. Its hand-off step built every view from that clone.

Release 1.1
-----------

Run sr3 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit 66d7e1f, the release commit of 1.1, with ``signoff/pending`` empty. It
rebuilt the flow from an empty build folder to GDS, giving a DEF byte for byte
equal to that of layout h3 (md5 a269e0da), then the patched copy, its
synthesis and the ECO stage, giving a DEF byte for byte equal to that of x2
and run sx3 (md5 e36c1032). It ran the complete sign-off of both
configurations with the release bars, the own checks on both layouts and the
unit testbenches of the patched copy, in 135 minutes in all, and every part
passed. Its verdict lines::

    SIGNOFF PASS tunny_aead: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tunny_aead-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release configuration's record compared its 19 figures with
``runs/signoff.csv`` as run sr1 wrote them, and the ECO configuration's
compared the figures that run sx3 wrote. In the ECO configuration the frozen
table passed its 9 items and the goals their 10 (317 cells added, 249
removed, 0 moved, 682 nets rerouted). The checks of the ECO configuration,
with the time from the start of its run at which each ended:

=============  =====  =======  =============  =====  =======
check          items  seconds  check          items  seconds
=============  =====  =======  =============  =====  =======
lock           1      0        routing        6      1,877
design         14     215      power          4      1,474
bench          16     1,603    ir             2      2,076
coverage       3      1,114    drc            3      3,196
mutants        2      3,291    lvs            7      579
gatesim        24     2,435    corners        11     1,279
size           2      75       parasitics     3      1,270
equiv          6      520      slack          36     1,278
rtl            7      1,520    clocks         13     2,306
structure      7      108      electrical     13     1,268
crossings      6      263      sdc            21     2,306
frozen         9      304      constrained    19     2,306
placement      4      75       exceptions     3      2,304
macros         15     1,610    goals          10     0
grid           7      113      record         19     0
=============  =====  =======  =============  =====  =======

Worst paths of the ECO's layout in sign-off's timing reports (setup of func
at SS, hold of shift at FF; slack in ns, start and end):

.. code-block:: text

   0.0171 u_orderer.g_counter[1].binary[8]$_DFF_P_ u_orderer.g_counter[1].gray[14]$_DFF_P_
   0.0191 u_ghash.factor[2][44]$_DFF_P_ u_ghash.g_result[0].value[90]$_DFF_P_
   0.0099 u_apb.g_key[5].key_word[7]$_DFF_P_ u_session.load_key[71]$_DFF_P_

The own checks of the same call on the ECO's layout::

    final utilization 66.7% (32032 of 48029 um2)
    slvt share 14.0% of 117442 standard cells (SL 16388, L 27419, R 73635), limit 32%, pass
    scan_tb: 19884 bits checked, 0 errors
    xcheck_tb: 200 cycles watched after reset, 0 unknown samples
    ir VDD: worst drop 13.7 mV at 1.25x (240.0, 15.0 um), limit 19 mV, pass
    ir VSS: worst drop 16.0 mV at 1.25x (224.6, 15.0 um), limit 19 mV, pass
    unit: 22 runs in 21.1 s
    22 passed, 0 failed

The deck ran on 103 of the die's 513 windows in both configurations and
found 0 violations outside the 14 rules that stock blocks break too; LVS
traced the GDS's metal and vias to the cells' pins with 0 opens and 0
shorts, as in release 1.0. CI passed 13 of 13 steps on a clean clone of the
release commit with an empty ``HOME``, in 36.9 minutes beside this run
(``runs/index.rst``, section Continuous integration).


Release 1.2
-----------

Run sr4 is ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
commit e8ca727, the release candidate of 1.2, with ``signoff/pending`` and
``tb/pending`` empty. It rebuilt the flow from an empty build folder to GDS,
giving a DEF byte for byte equal to that of layout lp3 (md5 dd62356e), ran
the complete sign-off with the release bars, the own checks and the unit
testbenches, in 75.6 minutes beside a CI run. Its verdict line::

    SIGNOFF FAIL tunny_aead (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The record compared lp3's figures with ``runs/signoff.csv`` as run so2 wrote
them on lp2, and one of its 20 items failed::

    fail cell_power_mw: 38.048, recorded as 39.261 (within 0.785)

Layout lp3 has 786 fewer placed cells than lp2 (fewer hold buffers after the
tree), and its standard cells draw 3.1% less, over the record's 2%. Every
other check passed with the release bars, the power goals among them, and
every own check passed on lp3. Release 1.2 is therefore not signed off by
this run. Run sp4 (``signoff run --only power,goals --record`` on lp3) renewed the
record's two power figures, 82.8 and 38.0 mW, and a release run on the
commit that holds them has not been made. The record's other figures are
so2's, each within 2% of lp3's in sr4. In sp4 the goals on the bench's
throughputs, latency and die area had no figure, because that partial run
measured only power.

=============  =====  =======  =============  =====  =======
check          items  seconds  check          items  seconds
=============  =====  =======  =============  =====  =======
lock           3      0        routing        6      2,440
design         14     102      power          4      2,081
bench          16     1,632    ir             2      2,352
coverage       3      1,591    drc            3      3,401
mutants        2      3,527    lvs            7      476
gatesim        24     2,606    corners        11     983
size           2      60       parasitics     3      978
equiv          6      820      slack          36     982
rtl            7      1,865    clocks         13     2,010
structure      7      84       electrical     13     978
crossings      6      224      sdc            21     2,011
placement      4      64       constrained    19     2,010
macros         15     2,322    exceptions     3      2,009
grid           7      106      goals          8      0
record         20     0
=============  =====  =======  =============  =====  =======

Its figures: setup +26.8 ps at SS (func), hold +10.2 ps (func) and +10.1 ps
(shift) at FF, 82.8 mW on the workload at TT with 44.8 mW in the macros and
38.0 mW in the standard cells, 1,178 nJ for the workload, static drop 5.1 mV
(0.73%), 123,245 placed cells, 0 DRC violations, LVS clean, 99.86% of lines
and 99.61% of branches covered, 30 of 30 and 19 of 20 mutants caught. The own
checks' lines::

    check_floorplan: pass
    starting utilization 63.0% (30278 of 48029 um2), target 63%
    final utilization 67.6% (32487 of 48029 um2)
    slvt share 9.7% of 123245 standard cells (SL 11920, L 48955, R 62370), limit 32%, pass
    SS     func   clk    registers    18891     265.8     340.3      34.3  380
    SS     func   clk    srams           20     280.6     339.6      20.6  380
    scan_tb: 19881 bits checked, 0 errors
    xcheck_tb: 200 cycles watched after reset, 0 unknown samples
    ir VDD: worst drop 6.4 mV at 1.25x (210.0, 100.2 um), limit 19 mV, pass
    ir VSS: worst drop 4.7 mV at 1.25x (195.0, 110.2 um), limit 19 mV, pass
    unit: 22 runs in 22.5 s

Run sr5 is the release run of 1.2: ``make signoff SIGNOFF_ARGS=--release``
on a clean clone of the release commit 68c0e3a, with
``signoff/pending`` and ``tb/pending`` empty and the record of runs so2 and
sp4. It
rebuilt the flow from an empty build folder to GDS, giving layout lp3 again
(DEF md5 dd62356e, byte for byte that of sr4), ran the complete sign-off
with the release bars, the own checks and the unit testbenches, and ended
with exit status 0 in 59.3 minutes, alone on the machine. Its verdict
line::

    SIGNOFF PASS tunny_aead: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock compared its three items, the goals passed their eight, the power
goals among them, and the record compared its 20 figures with
``runs/signoff.csv`` within their bounds. Release 1.2 is signed off by this
run.

=============  =====  =======  =============  =====  =======
check          items  seconds  check          items  seconds
=============  =====  =======  =============  =====  =======
lock           3      0        routing        6      2,079
design         14     65       power          4      1,114
bench          16     1,386    ir             2      1,562
coverage       3      1,387    drc            3      2,686
mutants        2      2,815    lvs            7      300
gatesim        24     1,914    corners        11     913
size           2      40       parasitics     3      909
equiv          6      635      slack          36     913
rtl            7      958      clocks         13     1,695
structure      7      61       electrical     13     910
crossings      6      325      sdc            21     1,696
placement      4      40       constrained    19     1,695
macros         15     1,093    exceptions     3      1,694
grid           7      76       goals          8      0
record         20     0
=============  =====  =======  =============  =====  =======

Its figures equal sr4's: setup +26.8 ps at SS (func), hold +10.2 ps (func)
and +10.1 ps (shift) at FF, 82.8 mW on the workload at TT with 44.8 mW in
the macros and 38.0 mW in the standard cells, 2.4 mW of leakage in all,
static drop 5.1 mV (0.73%), 141.6 pF of wire capacitance, 123,245 placed cells and
97,463 after synthesis, 0 DRC violations in the 103 windows drawn, LVS
clean, throughputs 1000, 996 and 666 beats a kilocycle with a tag latency
of 11 cycles, and 30 of 30 and 19 of 20 mutants caught (survivor 107). The
own checks' lines::

    check_floorplan: pass
    starting utilization 63.0% (30278 of 48029 um2), target 63%
    final utilization 67.6% (32487 of 48029 um2)
    slvt share 9.7% of 123245 standard cells (SL 11920, L 48955, R 62370), limit 32%, pass
    SS     func   clk    registers    18891     265.8     340.3      34.3  380
    SS     func   clk    srams           20     280.6     339.6      20.6  380
    scan_tb: 19881 bits checked, 0 errors
    xcheck_tb: 200 cycles watched after reset, 0 unknown samples
    ir VDD: worst drop 6.4 mV at 1.25x (210.0, 100.2 um), limit 19 mV, pass
    ir VSS: worst drop 4.7 mV at 1.25x (195.0, 110.2 um), limit 19 mV, pass
    unit: 22 runs in 19.2 s

Release 1.3
-----------

Release 1.3 is the 1.5625 GHz grade of release 1.2 (section Speed grade
1.5625 GHz). Its candidate run sr6 is ``make signoff SIGNOFF_ARGS=--record``
in the working copy at commit e87e9a2, whose flow inputs are those of
b1c605a, on layout u3 (DEF md5 403b6942), built by the flow at eight threads
with the stage stamps. Its verdict line::

    SIGNOFF PASS tunny_aead: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 18 figures to ``runs/signoff.csv``, which the commit that adds this
section holds. Every own check passed (floorplan, utilization 63.0% to 65.6%,
SLVT 16.2%, clock 351.4 ps at SS, scan 19,881 bits with 0 errors, x-check,
IR 11.7 and 6.9 mV at 1.25 times), and 22 of 22 unit testbench runs, in 52.9
minutes beside runs v7, q4 and a6. ``signoff/pending`` and ``tb/pending``
are empty.

The release commit of 1.3 is 8dd8773. Run sr7 is ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of it, beside the lock, with
``signoff/pending`` and ``tb/pending`` empty. It rebuilt the flow from an
empty build folder to GDS at eight threads, giving a DEF byte for byte equal
to u3's (md5 403b6942), and ran the complete sign-off with the release bars,
the own checks and the unit testbenches, in 62.2 minutes beside run sp5 for
its first 40 minutes. Its verdict line::

    SIGNOFF PASS tunny_aead: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock compared 3 of 3 items, the goals 9 of 9 (period 0.64 ns, power
86.8 mW, standard cells 41.6 mW, the bench's rates and latency, the die
area) and the record 20 of 20. Every own check passed on the rebuilt
layout, with the figures of sr6::

    slvt share 16.2% of 109931 standard cells (SL 17808, L 37956, R 54167), limit 32%, pass
    SS     func   clk    registers    18891     267.2     351.4      43.3  380
    scan_tb: 19881 bits checked, 0 errors
    ir VDD: worst drop 11.7 mV at 1.25x (134.9, 101.2 um), limit 19 mV, pass
    ir VSS: worst drop 6.9 mV at 1.25x (194.7, 127.4 um), limit 19 mV, pass
    22 passed, 0 failed

Release 1.3 is signed off by this run.

Releases 1.4 and 1.5
--------------------

Release 1.4 puts spare cells into the base layers of release 1.3 and mends
the realigner's long-AAD defect; release 1.5 is its metal-only revision,
which flags streamed decrypts in completion bit 24 (section Spare cells and
the metal-only revision). Both come from the same flow inputs, so one
``make signoff`` builds and signs off both configurations.

The candidate runs are sw6 (``signoff run signoff/tunny_aead.toml
--record`` on layout w7, flow inputs of commit 9abc052, DEF md5 bfb00c8e)
and smt9 (``signoff run signoff/tunny_aead_metal.toml --record`` on mt9, the
metal-only stage of 9abc052 on w7, DEF md5 9d3ad3a1), in the working copy
at 9abc052 with the documents of later commits. Their verdict lines::

    SIGNOFF PASS tunny_aead: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tunny_aead-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

They wrote 18 figures each to ``runs/signoff.csv`` in 42.8 and 51.9
minutes, one after the other. Every own check passed on both layouts (runs
ck6 and ck7), as did 22 unit runs of each source set and both equivalence
runs. ``signoff/pending`` is empty, and the project has no ``tb/pending``.

The release commit of 1.4 and 1.5 is a803f54. Run sr8 is ``make signoff
SIGNOFF_ARGS=--release`` on a clean clone of it, beside the lock, at eight
threads from an empty build folder. It rebuilt w7 and mt9 byte for byte
(DEF md5 bfb00c8e and 9d3ad3a1) and ran both sign-off runs with the release
bars, the own checks of both layouts, both sets of unit runs and both
equivalence runs, in 103.9 minutes, beside CI run cw3 for its first
17 minutes. Its verdict lines::

    SIGNOFF PASS tunny_aead: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tunny_aead-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4's run compared the lock (3 of 3 items), the goals (9 of 9:
period 0.64 ns, power, standard cells, the bench's rates and latency, the
die area) and the record (20 of 20); the revision's compared the lock (2 of
2), the frozen table against w7 (8 of 8), the goals (13 of 13, no cell
added, removed, moved or resized among them) and the record (20 of 20).
Every own check passed on both rebuilt layouts, with the figures of ck6 and
ck7, and both equivalence runs proved their netlists::

    slvt share 11.7% of 111485 standard cells (SL 13002, L 42802, R 55681), limit 32%, pass
    SS     func   clk    registers    19047     265.6     345.1      38.7  380
    scan_tb: 20045 bits checked, 0 errors
    ir VDD: worst drop 5.9 mV at 1.25x (194.8, 108.3 um), limit 19 mV, pass
    ir VSS: worst drop 5.4 mV at 1.25x (73.0, 51.8 um), limit 19 mV, pass
    spares: PASS
    22 passed, 0 failed
    22 passed, 0 failed
    register names: 4 spare flops take the names of the patched registers
    Verdict: EQUIVALENT (exit 0)

Its exit status is 0. CI run cw3 passed 11 of 11 on the same commit with an
empty ``HOME``. Releases 1.4 and 1.5 are signed off by this run.

