Spare cells and the metal-only revision
---------------------------------------

Release 1.4 puts spare cells into the base layers of release 1.3, with the
same bench, 640 ps period, outline, macro places and pins, and the same RTL
but for the realigner's word counts, which mend a long-AAD defect that the
revision's bench found (layout w5 on). Release 1.5
makes one fix on release 1.4's routed database by rewiring spares alone:
completion bit 24 flags a decrypt that was streamed and not rejected. This
record covers the layouts tried for release 1.4, the IR finding and the
exceptions, the trials of the metal-only stage, and the figures of both
releases.

Spare plan as built
~~~~~~~~~~~~~~~~~~~

``make check-spares`` on the release layout w7 (flow inputs of commit
9abc052, run ck6):

.. code-block:: text

   groups                                   78
   spare area                               252.5 um2, 1.50% of 16874.2 um2 of standard cells
   utilization with spares                  65.84% (31621 of 48029 um2)
   utilization without spares               65.31%
   groups in the south band                 41
   groups in the SRAM band                  22
   groups in the east column                15
   register to nearest group                31.9 um, u_session.g_read\[0\].data\[8\]$_DFF_P_ to g28, wire 2.8 ps (0.4% of 640 ps)
   register to nearest free spare flop      32.5 um, u_session.g_read\[0\].data\[8\]$_DFF_P_ to spare_g28_sdfh0, wire 2.9 ps (0.5% of 640 ps)
   cpl_data pin to nearest group            20.3 um, cpl_data[28] to g65, wire 1.2 ps (0.2% of 640 ps)
   spares: PASS

=========================  =======  ====================================
function                   cells    masters
=========================  =======  ====================================
scan flop                  156      ``SDFHx1``
AO21                       156      ``AO21x1``
inverter                   234      ``INVx1`` (156), ``INVx3`` (78)
delay cell                 156      ``HB1xp67``
buffer                     156      ``BUFx2``, ``BUFx4``
AO22 (multiplexer), AO32,  78 each  x1 or x2 of each
AND2, AND3, OR2, NAND2,
NOR2, OA21, AOI21, OAI21,
AOI22, OAI22, XOR2, XNOR2
tie-high                   78       ``TIEHIx1``
tie-low                    312      ``TIELOx1``
all                        2,340
=========================  =======  ====================================

On release 1.4's outline the design's own starting utilization is 62.9%
(30,230 of 48,029 um2; run ck6), 63.5% with the spares; w4's netlist,
43 um2 larger, gave 63.0% (run ck4). The 16 scan chains hold 19,491 flops, 156 of them
spares, 13 chains of 1,218 and three of 1,219. The same rule on w7's rows
and register places gave one group more than on w4, in the east column (15
against 14).

.. image:: spare_map.png
   :width: 480

The picture (``make spare-map`` on the revision's layout with the stage's
report, run mt9) shows the groups of the south band in blue, of the SRAM
band and its channels in orange and of the east column in green, and the
29 spares that release 1.5 uses in red.

Layouts of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Each layout is the flow to GDS at eight threads. Setup and hold are the
routed repair's last round on sign-off's extraction.

======  ==============  ===================================================  ========  =========  ===
layout  flow inputs     change                                               setup SS  hold FF    DRC
======  ==============  ===================================================  ========  =========  ===
u3      b1c605a         release 1.3                                          +15.5     +11.3      0
w1      working tree    first spares: 59 groups of 28 cells, a group in      +19.3     +10.4      0
                        every tile a quarter rows
w2      3738196         delay cells in the mix (30 cells), a group in        +20.8     +10.3      0
                        every tile an eighth rows: 76 groups
w3      26521b2         tie nets named apart from their cells; the           +9.9      +10.8      0
                        mended reset exceptions (new synthesis)
w4      82042d5         the IR fix: the memory grids' south halo and         +11.7     +10.6      0
                        clock buffers onto rail vias (69 of 1,584 moved)
w5      364703b         the realigner's AAD and payload word counts at 14    +15.4     +12.7      0
                        and 22 bits (new synthesis)
w6      working tree    the die from release 1.2's outline                   -21.2     -42.3      0
w7      9abc052         each chain's first and last flop on the core clock   +18.5     +11.0      0
======  ==============  ===================================================  ========  =========  ===

The first layout with spares, w1, failed in the tree's hook before it was
routed: the spare flops' clock pins had been left open, because the
placement script skipped pins of the CLOCK type, and the scan reorder
recursed without end on a flop without a clock. The script now connects
them, and the reorder stops with a message on such a flop. Sign-off's
netlist reader then refused w2 (run sw2): each group's tie cell and its net
had one name, which yosys cannot hold. On w3, with the nets renamed,
equivalence, rtl, structure and crossings passed (run sw3, 417 s for rtl).

The groups of w1 left the channels between the session SRAMs empty, so the
session table's read data registers were 89 um from a group; with a group
in every tile an eighth rows (w2), the farthest register is 30 to 33 um
from one. The SDC change of w3 gave a new synthesis netlist, and setup at
SS moved from +20.8 to +9.9 ps with it; the spread between builds of the
same RTL is of that size.

The realigner's fix (w5) gave a netlist 43 um2 smaller (runs ck4 and ck6
compare the placed cells at the start), and the floorplan, which sized the
die from the netlist at 63%, made the die 261.09 by 187.11 um (w5's DEF),
0.38 by 0.27 um smaller than release 1.2's. The floorplan check did not
compare the die with that outline, and sign-off's die-area goal (48,300 to
49,000 um2) admits 48,853 um2; the hand-off's pin check compares the
abstract's outline, but it was not run on w5. Run sw5 on w5 was
stopped at 28 minutes (every check up to coverage had passed). The die now
comes from the committed pin reference, and the floorplan check compares
it. On w6, with the right die, the stitch by location began chain 3 on an
APB key register, which takes the APB clock through its mux: the scan
input's path missed setup by 23.9 ps in func (the crossing bound; run tp2)
and hold by 58.0 ps in shift at SS (the routed repair's report of w6), and
the routed repair cannot mend a port path.
The stitch now starts and ends each chain on a flop of the core clock
itself (w7). Sign-off found no such path on w4 (sw4), whose stitch had
the same rule-less choice.

IR drop
~~~~~~~

The drop at 1.25 times the load had risen from 6.4 to 11.7 mV on VDD
(4.7 to 6.9 mV on VSS) from lp3 to u3. The core's M5 straps stopped at
y = 100.7 um, short of the top rail of the row under the memory band, whose
via would have fallen inside the memory grids' 1 um halo, so that rail was
fed only from the channels, every 21.6 to 27 um. The rows inside the 5 um
channels are fed by one strap pair near one end. On u3 the tree put leaf
clock buffers on exactly those spans: the worst VDD point, 11.7 mV at
(134.9, 101.2) um, lies between channel straps at x = 120.4 and 147.4 um,
under ``clkbuf_leaf_8_clk`` (BUFx12) and ``clkbuf_leaf_49_clk`` (BUFx8,
the session bank's three memory gates); the worst VSS point is the unfed
east end of the release channel's rows, under ``clkbuf_leaf_14_clk``. On
lp3 the same span held two buffers of gated clocks that drew nothing in the
workload. The tree itself had not changed in size (1,395 and 1,376 buffers,
48.4 and 48.6 clock buffers per 1,000 um2 of the south band, 4.24 and
4.67 mW).

The fix is at both causes: the memory grids' halo is 0.9 um on their south
side, which adds 33 VDD via stacks on the two top rails, and after the tree
a clock buffer fed through more than 1.35 um of rail moves along its row
onto the nearest rail via (``flow/clock_rails.tcl``). Runs ir1 and ir2
rebuilt u3's flow inputs (commit 2dc6d17) with the grid change alone and
with both, at four threads; ir0, the same inputs unchanged, equals u3 byte
for byte. The power and IR groups of sign-off gave:

======  ==================  ================  ========  ===========  =====
layout  change              VDD / VSS at      setup SS  cell power   SLVT
                            1.25 times (mV)
======  ==================  ================  ========  ===========  =====
lp3     release 1.2         6.4 / 4.7         \-        38.0 mW      9.7%
u3      release 1.3         11.7 / 6.9        +15.5     41.6 mW      16.2%
ir1     grid                8.4 / 8.2         +8.8      41.5 mW      18.4%
ir2     grid and buffers    5.5 / 5.4         +16.3     42.9 mW      23.8%
w4      release 1.4         5.7 / 5.9         +11.7     42.0 mW      15.5%
======  ==================  ================  ========  ===========  =====

The grid alone cured its own spans, but the rebuilt tree put a BUFx12 at a
release channel's unfed west end (8.2 mV on VSS). With both changes the
worst points are the east die edge and a clock trunk in the south band. The
SLVT share and 1.4 mW of cell power that ir2 added came from another path
of the setup repair after the tree; its clock power was the same as ir1's.
No neutral build was run to tell that from noise.

Exceptions
~~~~~~~~~~

The record counted 686 excepted endpoints on u3 against 1,320 on lp3, with
the same ten exceptions. Timing sessions on both routed databases with their
own commits' constraints (run xc1) gave:

==========================================  =====  ====  ==============================================
exception (func)                            lp3    u3    cause of the change
==========================================  =====  ====  ==============================================
max delay from ``rst_n``, ``presetn``       4      5     2 first stages; the rest are scan bypass
                                                         gates, two on lp3 and three on u3
hold cut from ``rst_n``, ``presetn``        4      5     the same pins
max delay clk to pclk                       226    67    65 crossing flops on both; scan links into
                                                         APB flops fell from 161 to 2 with the reorder
max delay pclk to clk                       430    271   269 crossing flops on both; scan links 161 to 2
hold cut clk to pclk                        226    67    as the bound
hold cut pclk to clk                        430    271   as the bound
case analysis: ``scan_mode``, ``scan_en``    \-     \-    no endpoint
==========================================  =====  ====  ==============================================

No exception lost a functional endpoint. The reset pair covered more than
its reason says, the wire to the first stage, because it also ended at the
scan bypass gates, whose number changes with each synthesis. Both now end at
clocked pins (``-to [get_clocks {clk pclk}]``), which gives 2 endpoints each
on u3 and changes no check (the first stages keep 337.5 ps). The crossing
exceptions' reasons now name what they carry and that they also take the
few scan links between the domains, which carry no data while ``scan_en``
is low and are timed in ``shift``. Sign-off run sw4 counts 680
excepted endpoints on w4.

Trials of the metal-only stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ======  ==================================================  ========  ========  ======
trial   layout  stage                                               setup SS  hold FF   spares
======  ======  ==================================================  ========  ========  ======
mt1     w1      first stage: stopped, dont_touch spares refuse      \-        \-        \-
                to be rewired (ODB-0370)
mt2     w1      spares let go while rewired                         -2.9      -32.3     17
mt3     w1      taps on far nets, buffers for the memory pin's      +17.8     -2.2      26
                hold
mt4     w2      delay cells for hold                                +18.3     +10.3     27
mt5     w3      new synthesis netlist                               +11.2     +4.7      26
mt6     w3      every end under 10 ps mended                        +11.2     +10.7     28
mt7     w4      after the review: taps only beside the driver,      +3.3      +10.6     22
                hold cells nearest the pin, a miss stops the stage
\-      w5      new synthesis of the patch: stopped, no spare of    \-        \-        \-
                function AO221
\-      w5      AO221 split into two AO21: stopped, setup left at   -1.6      +12.2     \-
                -1.6 ps
mt8     w5      a tap for each net with under 50 ps of setup and    +16.6     +12.2     27
                several new loads
mt9     w7      the same stage on release 1.4's layout              +11.5     +10.6     29
======  ======  ==================================================  ========  ========  ======

In mt2 the fix's gates hung on ``have_result``'s inverted net
(``rebuffer11891``, 15 loads, 104 ps of slew), whose path to the enable of
``u_output.u_gate_current`` then missed setup by 2.9 ps, and the completion
memory's ``wdata_in[24]`` missed hold at FF by 32.3 ps, since a flop and an
inverter drive it 50 ps faster than the memory's hold. Taps through spare
buffers (mt3) cured the setup, and four BUFx2 gave the pin 30 ps of hold,
but a scan link into a spare flop whose clock had moved onto the output
skid's gated branch (39 ps later) missed hold by 2.2 ps. The review (the
design review, section Review of the spare cells and the metal-only fix)
showed that a tap far from its driver still cost the net's paths up to
28 ps, and that the hold cells chosen from the memory's centre cost the pin
120 ps of setup. In mt7 no free buffer stood within 6 um of any driver, so
the loads were taken directly: setup at SS went from +7.0 ps on the stage's
extraction of w4 to +3.3 ps.

On w5 the patched RTL's synthesis drew the flag's next state with an
AO221, a function that no group holds, and the stage stopped (no free spare
of function AO221 within 60 um). The cone script now writes such a gate as
two that the groups hold (an AO221 as two AO21). The stage then ended with
setup at -1.6 ps: the output unit's ``have_result`` register and its
inverter each took three new gates 7 to 19 um away, across groups 65 to 67,
and their path to the output beat ``beat_data[50]`` lost 32 ps (+31.0 to
-1.1 ps in run tp0, a timing session on the stage's DEF and SPEF before and
after the patch; the register's output load went from 1.8 to 8.0 fF and its delay
from 57.7 to 75.8 ps). Both nets had free buffers within 12 um, farther
than the 6 um of the review's rule. A net with under 50 ps of setup now
takes two or more new loads through the buffer nearest its driver, so that
the path sees one pin and one branch (mt8: +16.6 ps).

The release's stage is mt9, on w7 (stage of commit 9abc052). Its cones
(``build/eco/spare_cones.log``):

.. code-block:: text

   cones: needs: 20 cells added, 0 removed, 36 nets rerouted
   cones: 4 registers added, 1 of 1 macro pins with a new source
   cones: gates that the spares lack, each as two that they hold: AO221 1
   cones: new gates by function: AND2 1, AND3 1, AO21 4, AO32 1, DFFHQN 4, INV 6, NAND2 1, OA21 2

and its map and rounds:

.. code-block:: text

   eco: spares: 2028 free in 20 functions
   eco: map eco_u8 SDFH on spare_g67_sdfh1 at (245.1, 45.5), 4.4 um from its first place
   eco: map eco_u9 SDFH on spare_g57_sdfh0 at (221.5, 47.9), 17.5 um from its first place
   eco: tap eco_n12 (_018584_) through spare_g67_buf0 at (245.9, 44.7), 11.2 um from its driver (23.8 ps of setup, 3 new loads)
   eco: tap eco_n2 (net11934) through spare_g67_buf1 at (244.4, 44.4), 13.2 um from its driver (23.8 ps of setup, 3 new loads)
   eco: tap eco_n18 (net13085) through spare_g73_buf1 at (250.0, 96.5), 2.9 um from its driver (new loads beyond 15 um)
   eco: rewired: 20 spares, 19 new nets, 55 nets touched, clock pins moved across 8 clock nets
   eco: patch: 55 nets to route, wires taken off 36 of them, 0 router violations
   eco: patched  func   slow        11.5        0.0       11.9          0
   eco: patched  func   fast       138.0        0.0        2.0          6
   eco: hold round 1: u_orderer.alloc_slot[1]$_DFFE_PP_/SI at 2.0 ps, 1 HB1 spares in front of it
   eco: hold round 1: spare_g57_sdfh0/D at 3.9 ps, 1 HB1 spares in front of it
   eco: hold round 1: u_orderer.u_sram_completion.u_macro/wdata_in[24] at 4.0 ps, 1 HB1 spares in front of it
   eco: round 1  func   slow        11.5        0.0       28.3          0
   eco: round 1  func   fast       138.0        0.0       10.6          0
   eco: summary: 29 spares used (20 for the patch's cells, 3 taps, 6 for hold), 1999 still free, 0 cells added, removed, moved or resized, 65 nets rerouted, 0 moved by the router beside them

Three more scan inputs of the flag's flops took a delay cell each. Setup at
SS went from +18.5 ps before the patch to +11.5 ps on the stage's
extraction; no setup miss was mended, because none was left. Run tp1, a
timing session on both routed layouts with the func constraints (OpenROAD,
SS, their SPEF), traced the loss to the taps themselves: the two buffers stand
11.2 and 13.2 um from ``have_result`` and its inverter, whose nets gained
2.2 and 2.8 fF, and the path from ``have_result`` to the output beat
``beat_data[10]`` went from +20.3 to +7.4 ps in tp1 (the
register's delay 60.0 to 66.8 ps, the inverter's 19.1 to 24.9 ps). One tap
on the inverter's net alone, with a spare inverter for the other polarity,
would leave the register's net as it was; it was not tried.

The new ends on the stage's extraction, in ps:

================================================  ========  ========  ========  ========
end                                               setup SS  hold SS   setup FF  hold FF
================================================  ========  ========  ========  ========
beat flag ``spare_g67_sdfh1/D``                   +293.8    +92.1     +442.8    +41.6
done flag ``spare_g57_sdfh0/D``                   +438.6    +39.6     +523.3    +15.9
skid entry ``spare_g66_sdfh1/D``                  +200.9    +66.9     +401.8    +23.9
skid spare entry ``spare_g67_sdfh0/D``            +467.9    +60.2     +543.0    +24.0
completion memory ``wdata_in[24]``                +319.3    +91.8     +442.0    +14.0
scan inputs of the four flops (worst)             +415.1    +34.8     +517.1    +15.0
================================================  ========  ========  ========  ========

``shift`` gives the same hold figures, and setup with its 5 ns period.
Bit 24 of ``cpl_data`` leaves from a skid flop that release 1.4 already
had; its port path is unchanged.

Releases 1.3, 1.4 and 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Figures of sign-off runs sr6 (u3, release 1.3's candidate), sw6 (w7,
release 1.4's candidate, flow inputs of commit 9abc052) and smt9 (mt9,
release 1.5's candidate), and of the project's own checks on each layout
(ck6, ck7). Slack is in ps; the ports' budgets and the memories' 10% are in
the timing. A dash is a figure that the run's record does not give. The
first candidates, w4 (sw4) and mt7 (smt8), had setup +11.7 and +8.8 ps at
SS, hold +10.3 ps at FF, 87.1 mW and 42.0 mW of standard cells, and 22
spares used.

=========================================  ==============  ==============  ==============
figure                                     1.3 (u3, sr6)   1.4 (w7, sw6)   1.5 (mt9, smt9)
=========================================  ==============  ==============  ==============
setup, func at SS                          +15.4           +18.6           +11.7
setup, func at TT / FF                     \-              +101.0 /        +100.2 /
                                                           +136.7          +135.6
hold, func at SS / TT / FF                 \- / \- /       +26.8 /         +26.5 /
                                           +11.3           +21.2 /         +20.5 /
                                                           +10.5           +9.8
hold, shift at SS / TT / FF                \- / \- /       +28.3 /         +26.6 /
                                           +11.0           +20.5 /         +20.5 /
                                                           +10.5           +10.5
insertion to registers / memory pins (SS)  351.4 / 346.3   345.1 / 343.5   345.1 / 343.5
skew at the registers (SS)                 \-              38.7            38.7
SLVT share                                 16.2%           11.7%           11.7%
cells by threshold (SL / L / R)            \-              13,002 /        13,002 /
                                                           42,802 /        42,802 /
                                                           55,681          55,681
spares used / free                         none            0 / 2,028       29 / 1,999
standard-cell area (um2)                   16,457          16,593          16,593
final utilization (without spares)         65.6%           65.8% (65.3%)   65.8% (65.3%)
power on the workload at TT (mW)           86.8            86.9            86.9
standard cells / memories (mW)             41.6 / 45.1     41.8 / 45.1     41.8 / 45.1
clock tree / leakage (mW)                  \-              5.2 / 2.4       5.2 / 2.4
IR at 1.25 times, VDD / VSS (mV)           11.7 / 6.9      5.9 / 5.4       5.9 / 5.4
DRC / LVS                                  0 / clean       0 / clean       0 / clean
scan shift through every chain (bits,      19,881, 0       20,045, 0       20,045, 0
errors)
=========================================  ==============  ==============  ==============

Release 1.5's setup at SS is 6.9 ps below release 1.4's, as the stage's
extraction showed (+18.5 to +11.5 ps), from the taps' branches on
``have_result``'s nets (above); its worst hold at FF in func,
+9.8 ps, is under the stage's 10 ps margin but above zero, and the stage
judged it at +10.6 ps on its own extraction. The memories' 45.1 mW are the
locked 37.6 mW of fixed estimates and their typical Liberty power.

Not run or open
~~~~~~~~~~~~~~~

* The payload case of the long-request defect (16,777,209 bytes or more, a
  22-bit word count) runs only in the parser's unit bench (84 s a seed); the
  block's bench would need about 2.1 million cycles a request.
* The metal-only stage anchors a new register at its data, not at its gated
  branch: in mt4 the done flag stood 25 um from the done gate's net, which
  now clocks six done registers about 9.5 ps later at SS (inside the tree's
  skew).
* The stage's tap rule for nets with little setup rests on trials mt8 and
  mt9; in mt9 the taps' own branches still cost ``have_result``'s path
  about 13 ps (above), and a single tap with a spare inverter was not
  tried.
* No fix in the congested south band has been tried; every trial's nets lay
  in the south-east, where M2 to M4 are 10 to 18% used.
