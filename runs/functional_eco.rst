Functional ECO: saturating counters
-----------------------------------

Release 1.1 makes ERR_COUNT, BADMSG_COUNT, INVSESS_COUNT and STRAY_ACK_COUNT
hold at 0xFFFF instead of wrapping, as an ECO on the routed database of
layout h3 (Tunny-AEAD design specification, section Functional ECO). The
patch of the RTL changes one line of each counter's next state:

.. code-block:: diff

   -    assign binary_next = rst ? 16'd0 : binary + 16'd1;
   +    // a count at its top value holds until the core reset
   +    assign binary_next = rst ? 16'd0 : binary + 16'(binary != 16'hffff);

The changed registers are the 64 binary and 64 Gray registers of the four
counters (``u_orderer.g_counter*.binary*`` and ``gray*``). Each keeps its
scan flop and its place in its chain.

Cones and goals
~~~~~~~~~~~~~~~

``make eco-cones`` (``build/eco/cones.log``) on the patched synthesis and the
routed netlist of h3:

.. code-block:: text

   cones: needs: 297 cells added, 249 removed, 630 nets rerouted
   cones: 128 registers named, 128 with a new input, 0 unchanged
   cones: 297 new gates, 297 new nets, 75 routed nets that feed them
   cones: 249 routed gates drive nothing afterwards, of 295 in the old cones

Few gates of the patched cones were found in the routed netlist with the
same function of the same sources, since synthesis rebuilt the incrementers
whole (84 of the 297 new gates are inverters). The nets that the patch needs
rerouted are the 297 new ones, the 249 removed with their gates, the 75
routed nets that gain a load and 9 that lose one, 630 in all. The goals are
twice these figures, and ``cells_moved`` is held at 0:

==================  =====  ====  ========
figure              needs  goal  run sx3
==================  =====  ====  ========
``cells_added``     297    594   317
``cells_removed``   249    498   249
``cells_moved``     0      0     0
``cells_resized``   0      \-    0
``nets_rerouted``   630    1260  682
==================  =====  ====  ========

The 20 added cells beyond the cones are hold buffers of the repair. The 52
rerouted nets beyond the need are the repair's nets and those whose wires the
router moved beside the patch (9 of them found by the stage, see below).
Sign-off counts no resized cell, since the stage resized only 4 of its own
new gates (threshold voltage, same footprint).

Runs
~~~~

======  =======  ======================================================================
run     commit   what
======  =======  ======================================================================
x1      5ab1da7  first ECO stage on h3; repair to 0 ps of setup
sx1     \-       complete sign-off of x1 with the ECO configuration, on a working tree
                 with the test patches in progress: 29 passed, the record failed (none
                 written yet)
x2      604ad58  the stage after the review (``doc/design_review.rst``, section ECO
                 review), repair to 10 ps of setup; the stage of commit c935d6e
                 gave the same database byte for byte, and run sr3 on a clean
                 clone of 66d7e1f the same DEF
sx2     604ad58  frozen, goals, slack, electrical, placement, routing, corners and
                 parasitics on x2: all passed but goals, which a partial run cannot
                 judge (no bench figures)
sx3     daed5e7  complete sign-off of x2 with the ECO configuration and ``--record``:
                 SIGNOFF PASS, 29 passed, 5 not applicable (the record written, 17
                 figures), 53 minutes
======  =======  ======================================================================

The stage's report (``reports/asap7/tunny_aead/eco/6_0_eco.rpt``, x2), timed
on sign-off's extraction:

.. code-block:: text

   before   mode   corner  setup WNS  setup TNS worst hold  hold < 10
   before   func   slow        18.9        0.0       28.9          0
   before   func   fast       166.4        0.0       13.8          0
   before   shift  fast      2585.1        0.0        8.1         21
   removed 249 cells that drove nothing and 249 of their nets
   fill: 129846 fill cells taken out, 129570 put back in place, 276 under new cells, 439 new ones in the gaps
   patch: 630 nets to route, wires taken off 84 of them, 0 router violations
   patched  func   slow       -18.1      -18.1       28.9          0
   patched  shift  fast      2547.7        0.0        8.2         20
   repair round 1: 20 inserted, 4 resized in place, 23 rewired, 0 removed
   repair round 1: 50 nets to route, wires taken off 10 of them, 0 router violations
   round 1  func   slow        16.6        0.0       28.9          0
   round 1  func   fast       166.4        0.0       13.8          0
   round 1  shift  fast      2547.7        0.0       10.2          0

The patched cones missed setup by 18.1 ps on ``binary[8]`` to ``gray[14]``,
since the new gates sit between the registers they join rather than beside
each (``runs/eco_map.png``). One repair round of threshold-voltage swaps took
the worst path to +16.6 ps, and 20 hold buffers took the release's thinnest
links, APB key words into the session table's load key in ``shift``, from
+8.1 to +10.2 ps. The stage reads hold about 0.3 ps above sign-off, which
gives +9.9 ps. The route of the patch moved the wires of 9 nets beside its
own, none a clock net; sign-off counts 12 such nets, three of which kept
their wire length.

.. image:: eco_map.png
   :width: 320

The map (``make eco-map``, x2) shows the new gates in red, the places of the
removed ones in blue and the 128 counter registers in black. The scattered
red cells in the upper left are the hold buffers on the scan links.

Frozen checks
~~~~~~~~~~~~~

The frozen table of sign-off run sx3 passed all 9 items: ports, pins, pin
order, outline, clock tree, placement (with the 249 removed gates as its
exceptions) and the wires of M8 and M9 are those of h3's DEF.

Before and after
~~~~~~~~~~~~~~~~

Release 1.0 is sign-off run sr2 on h3, release 1.1 is run sx3 on x2. Insertion
delay, SLVT share and the IR figures at 1.25 times the load come from the own
checks on each layout (``make checks`` and ``make checks-eco``). Hold in both
modes at FF, which the finding on the routed repair asked to be recorded, is
+13.8 ps in func before and after, and +7.8 ps before and +9.9 ps after in
shift. The worst drop is at the same header SRAMs as in release 1.0, since
the patch adds 68 cells net in the logic band.

===================================  ===============  ===============
figure                               h3 (sr2)         x2 (sx3)
===================================  ===============  ===============
setup, func at SS                    +19.1 ps         +17.1 ps
setup, func at FF                    +166.5 ps        +166.8 ps
setup, shift at SS                   +2205.3 ps       +2172.4 ps
setup, shift at FF                   +2585.1 ps       +2548.3 ps
hold, func at SS                     +28.9 ps         +28.9 ps
hold, func at FF                     +13.8 ps         +13.8 ps
hold, shift at SS                    +28.9 ps         +28.9 ps
hold, shift at FF                    +7.8 ps          +9.9 ps
insertion delay to registers, SS     321.4 ps         322.0 ps
insertion delay to SRAM pins, SS     326.2 ps         326.3 ps
SLVT share                           14.0%            14.0%
IR at 1.25 times, VDD                13.7 mV          13.7 mV
IR at 1.25 times, VSS                16.0 mV          16.0 mV
power at TT, workload                162.7 mW         162.7 mW
placed cells                         117,374          117,442
wire capacitance                     140.8 pF         141.2 pF
cells after synthesis                96,804           97,138
router violations                    0                0
DRC, 103 of the die's 513 windows    0                0
LVS                                  clean            clean
===================================  ===============  ===============

Tests
~~~~~

The patched copy's testbench runs ``test=saturate``: 65,535 stray
acknowledgments at one a cycle, STRAY_ACK_COUNT read as 0xFFFF, 600 more
read back to back, an APB reset that keeps the count and a core reset that
clears it. It lasts 66,917 cycles, and took 0.70 to 0.98 s of the 40 s
budget in the RTL simulation in development runs of the bench alone on
working-tree copies with the patches of daed5e7. All twelve runs took 9.9 s
in run sr3 (``rtl_simulation_s``, against 9.1 s in sr2), and the run passed
the gate-level simulation of sx1, sx3 and sr3 on the synthesized and the
final netlist from four starts each.
On the frozen RTL it fails with ``APB read of 03c gave 0000000a, expected
0000ffff``. The unit testbench ``counters_tb`` takes each counter 600 events
past 0xFFFF and checks that every change of the Gray word is one bit at the
core and at the APB side and that none follows saturation. It fails on the
frozen RTL with 243 errors, and passes in ``make eco-unit`` with the other
unit testbenches of the patched copy (22 of 22).

The mutants of sx1 and sx3 on the patched RTL were 30 of 30 and 19 of 20, the
survivor 107 as in release 1.0. One mutant fell on the new line (29,
``binary[2]`` stuck at 0 in the increment) and was caught by ``test=vectors``.
Coverage was 1,416 of 1,418 lines and 765 of 768 branches, the misses of
release 1.0.

Not done: the other three counters pass 0xFFFF only in the unit testbench,
since 65,536 requests through the block would exceed the time budget. The
unit testbench paces each counter at one event in six cycles, so that the
APB side can see every code, and the top-level run alone drives one a cycle.
``tests/unit/apb_tb.sv`` still drives the APB block's Gray inputs with a
wrapping count, which the block converts as before.
