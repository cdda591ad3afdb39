Integration notes
=================

Tunny-AEAD is one flat hard block of the virtio-crypto tile, 261.47 x 187.38 um
in ASAP7, on the tile clock at 1.5625 GHz (640 ps). The tile sees it only through the
hand-off views below. This is release 1.5, the metal-only revision of
release 1.4, which holds release 1.3's function, with the long-AAD
defect mended (the interface specification, section Output stream), and
spare cells in its base layers. Release 1.5's views are built from its
layout, the metal-only stage's result mt9 on release 1.4's layout w7
(``make handoff-metal``, run v9); release 1.4's come from w7 (``make
handoff``, CI run cw3 on the release commit a803f54). Both abstracts match
release 1.2's outline (261.468 x 187.38 um) and all 491 pins. The timing,
power and pin figures of the sections below are those of run v7 on release
1.3's layout u3 (scripts of commit e87e9a2) unless another run is named;
the views of releases 1.4 and 1.5 were not read again for them.

Views
-----

``make handoff`` builds every view from the final layout of the flow
(``6_final.odb``, ``6_final.def`` and ``6_final.gds``) and the committed
constraints, into ``build/handoff`` or the folder that ``HANDOFF_DIR`` names.
The layout is read from the flow's base results, or from the folder that
``HANDOFF_RESULTS`` names, so the views of another layout with the same file
names are built by setting that variable. No view is committed. In run v3
``make handoff`` took 10 minutes 42 seconds on four threads, and 19 minutes 35
seconds together with the targets below.

================  ===================================  ===========================================================
view              file                                 content
================  ===================================  ===========================================================
layout            ``tunny_aead.gds``                   the routed block, with the cells and memories merged
abstract          ``tunny_aead.lef``                   outline, signal pins, supply pins, blockage of every layer
netlist           ``tunny_aead.v``                     logic cells and memories, 109,948 instances
physical netlist  ``tunny_aead.physical.v``            all 244,591 cells with their supply pins, fill, decap, taps
parasitics        ``tunny_aead.SS.spef`` (TT, FF)      every net of the routed block, one file a corner
timing models     ``tunny_aead.func.SS.lib`` (TT, FF)  the block as one cell in mode func, one file a corner
constraints       ``tunny_aead.func.sdc`` (shift)      each mode with every value written out
pin table         ``tunny_aead.pins.rst``              the table under Pins, made from the abstract
================  ===================================  ===========================================================

``make handoff-latency``, ``handoff-budgets`` and ``handoff-arcs`` write the
figures of these notes and the model comparison into ``build/handoff-work``,
and ``make handoff-cases`` runs the generators on their bad inputs.

Two builds of the views from one layout are equal byte for byte apart from
the ``*DATE`` line of the SPEF files, and the GDS differs only in its
records' times when the flow wrote it again. ``make handoff-repeat`` holds
the views to this against another build's (``HANDOFF_REPEAT_DIR``).

The netlist leaves out the 134,643 cells that have supply pins only. The SPEF
files are extracted by OpenROAD from the DEF, with the flow's via resistances
and the platform's rules, as sign-off extracts them. The rules hold a single
model, so the three files are one extraction written under each corner's name.
In run v7 they hold 148.5 pF of wire capacitance on 111,651 nets. In release
1.2 (run v5 on lp3) they held 141.6 pF on 124,968 nets, and the three files
that CI's hand-off step built on a clean clone of its release commit (run
cr1) equalled the SPEF of its release run sr5 line for line after the date. On release 1.0's layout h3 (run v3) they held 140.8 pF and equalled
the SPEF of sign-off run sr2 line for line after the date; the layout tool's
own extraction gave 154.7 pF there, about 10% more, and is not used.

The timing models are written in one session a corner, because with several
corners loaded the fast model takes the slow corner's clock-to-output. They
are written from the constraints without ``set_driving_cell``, because a
driving cell on ``clk`` is counted into every arc.

Clocks
------

==========  ==========  ==============================================================
clock       period      use
==========  ==========  ==============================================================
``clk``     640 ps      tile clock, shared with the gather and scatter DMAs
``pclk``    4 ns        APB registers, no phase relation to ``clk``
``clk``     5 ns        in shift, which also clocks the APB registers
==========  ==========  ==============================================================

In scan mode the block clocks its APB registers from ``clk`` through its clock
multiplexer, so the tester drives only ``clk`` in shift.

The insertion delay is limited to 380 ps at SS, so that the tile can balance
the block with both DMAs. The table gives the clock arrival at the register
clock pins and at the clock pins of the 17 SRAMs (the register files have
two each), measured from the ``clk`` port with the hand-off parasitics and
the 5% derate (earliest with the early derate, latest with the late one).
The mean is the mean arrival at the registers that the port budgets count
from. Figures are from run v7 on layout u3.

======  ===================  ===========  ===========  ===========
corner  sinks                earliest     latest       mean
======  ===================  ===========  ===========  ===========
SS      18,891 registers     265.1 ps     350.3 ps     309.3 ps
SS      20 SRAM clock pins   271.4 ps     344.6 ps
TT      18,891 registers     193.5 ps     259.1 ps     226.4 ps
TT      20 SRAM clock pins   199.8 ps     253.0 ps
FF      18,891 registers     152.4 ps     206.3 ps     178.8 ps
FF      20 SRAM clock pins   158.9 ps     202.2 ps
======  ===================  ===========  ===========  ===========

Every SRAM clock pin is driven by the clock gate of its memory's wrapper,
placed beside the pin, through a root buffer that the tree builder puts
after the gate. The gate opens only in the cycles in which the memory is
read or written. The latest register arrives 29.7 ps under the limit at SS,
and the latest SRAM clock pin 35.4 ps under it. In shift the 444 APB
registers join the ``clk`` tree, and the latest register arrives at 350.3 ps
at SS. ``pclk`` reaches the 444 APB registers between 203.2 and 264.2 ps at
SS, 152.0 and 196.1 ps at TT, and 120.9 and 157.4 ps at FF. The arrivals come from ``make
handoff-latency``, which runs ``scripts/clock_latency.tcl`` at each corner
and mode, and the means from the header of the hand-off SDC of func.

Port timing
-----------

Every port is registered at the boundary. Drivers are taken as
``BUFx4_ASAP7_75t_L`` and loads as 4 fF, or 10 fF on completions, APB and scan.
Input and output delays count from the mean clock arrival at the block's
registers, so the tile closes its side of each port against that arrival and
not against the ``clk`` pin. The hand-off SDC names, for each clock, the
register clock pin that lies nearest the mean at SS, TT and FF together, and
every delay refers to it (``-reference_pin``). In run v7 that pin lies within
0.1 ps of the mean of ``clk`` and within 1.7 ps of that of ``pclk`` at every
corner in func.

The table gives each interface's budget outside the block, the time left
inside (the period less the budget and the 21 ps setup uncertainty), the worst
setup slack at SS and the part of the inside time that the block uses, and the
worst hold slack at FF, for inputs and outputs. The inputs' minimum delay is
0 ps, so the tile must hold each input until the mean clock arrival. The
figures come from ``make handoff-budgets`` in run v7 on layout u3, with the
hand-off SDC of func. At 640 ps the block keeps 50 ps less inside than at
690 ps, and the outside budgets are unchanged.

================  =====  ========  ========  ===================  ===================  ==================
interface         edge   budget    inside    setup slack in, out  used inside in, out  hold slack in, out
================  =====  ========  ========  ===================  ===================  ==================
headers           west   280 ps    339 ps    15.5, 79.4           323.5, 259.6         12.8, 64.2
payload           west   280 ps    339 ps    31.8, 64.7           307.2, 274.3         30.2, 80.5
output stream     east   280 ps    339 ps    47.6, 87.6           291.4, 251.4         26.9, 29.7
completions       east   345 ps    274 ps    27.8, 36.7           246.2, 237.3         24.7, 40.6
acknowledgments   east   280 ps    339 ps    108.7, 143.5         230.3, 195.5         21.6, 35.2
APB               south  2 ns      1,979 ps  1,286.0, 1,601.0     693.0, 378.0         24.8, 35.9
scan, in func     south  280 ps    339 ps    53.1, 44.0           285.9, 295.0         13.8, 38.5
================  =====  ========  ========  ===================  ===================  ==================

The APB budget is 2 ns of the 4 ns ``pclk`` period. In shift every scan port
and both resets have 2 ns of the 5 ns period. The figures come from the
hand-off SPEF, which is sign-off's extraction.

The SDC of each mode is written from a timing session of all three corners,
and its header gives the reference pins and the mean arrivals. It is read
back in a session that has none of the sign-off command's SDC procedures, and
a warning there fails ``make handoff``.

Timing models
-------------

Each model holds the block as one cell, ``tunny_aead``, in the library
``tunny_aead_func_SS`` (TT, FF). It gives the setup and hold of every input
against ``clk`` or ``pclk``, the clock-to-output of every output, the
clock-tree arcs of both clock pins, and the pin loads and limits. The early
clock-to-output arcs stand in a second timing group of each output, marked
with an ``sdf_cond``.

The setup and hold arcs carry the block's derates and equal flat timing of
the routed block to 0.1 ps. The clock-to-output arcs carry no derate, so the
tile must put its 5% cell derate on the block's instance as on its own cells
(``set_timing_derate -cell_delay``, not ``-cell_check``). They then come
within 0.4 ps of flat timing in run v7. Without it the arcs are up to 25.8
ps off at SS, the late ones short and the early ones long, which hides setup
and hold misses at the tile. The block must be timed with propagated clocks,
because its clock pins carry the insertion delay as clock-tree arcs, which
an ideal clock skips. The models hold no clock uncertainty and cover func only. Shift
is timed from the netlist and SPEF. The comparison for every interface at SS
and FF on release 1.0's layout is in the run records, section Hand-off views
(runs v2 and v3); for lp3, section Views of release 1.2 gives run v5's
largest differences, and for u3 section Views of release 1.3 gives run
v7's.

Pins
----

Headers and payload are on the west edge, and the output stream,
completions and acknowledgments on the east edge, all on M4. APB, scan,
clocks and resets are on the south edge, on M5. The north edge, where
the SRAMs stand, has no pins.

Every later release must drop into the tile in the place of release 1.2,
with the same outline and every pin at the same place and on the same
layer. ``handoff/tunny_aead.1.2.pins.toml``
holds release 1.2's outline (origin and size) and each pin's direction, use,
layer and rectangles in um, as its abstract gives them. ``make handoff``
compares its own abstract with that reference (``scripts/pin_reference.py``)
and fails, naming each difference, when the outline has changed or a pin is
moved, resized, on another layer, added, missing or of another direction.
The comparison is exact and leaves out the blockages. An abstract that
cannot be parsed fails as well.

The reference is generated from release 1.2's abstract, which is written
from the layout of commit 68c0e3a (lp3) into a folder apart from the current
views::

    make build/handoff-1.2/tunny_aead.lef HANDOFF_RESULTS=<flow results of lp3> \
        HANDOFF_DIR=build/handoff-1.2 HANDOFF_WORK=build/handoff-1.2-work
    make pin-reference PIN_REFERENCE_LEF=build/handoff-1.2/tunny_aead.lef

The tables below are generated by ``scripts/pin_table.py`` from the LEF
abstract (``make handoff`` writes them as ``tunny_aead.pins.rst``).

.. generated by scripts/pin_table.py from tunny_aead.lef, the LEF abstract of tunny_aead

Signal pins, with their position along the edge in um from the south-west corner:

=====  =====  ====================  =========  =====  ==================
edge   layer  pins                  direction  count  position
=====  =====  ====================  =========  =====  ==================
west   M4     ``hdr_data[127:0]``   input      128    2.028 to 63.180
west   M4     ``hdr_ready``         output     1      11.436
west   M4     ``hdr_valid``         input      1      11.532
west   M4     ``hdr_last``          input      1      11.628
west   M4     ``in_tdata[63:0]``    input      64     63.276 to 69.324
west   M4     ``in_tkeep[7:0]``     input      8      69.420 to 70.092
west   M4     ``in_tlast``          input      1      70.188
west   M4     ``in_tready``         output     1      70.284
west   M4     ``in_tuser[1:0]``     input      2      70.380 to 70.476
west   M4     ``in_tvalid``         input      1      70.572
east   M4     ``cpl_data[63:0]``    output     64     31.116 to 37.164
east   M4     ``cpl_ready``         input      1      37.260
east   M4     ``cpl_valid``         output     1      37.356
east   M4     ``ack_valid``         input      1      64.716
east   M4     ``ack_ready``         output     1      64.812
east   M4     ``ack_id[15:0]``      input      16     64.908 to 66.348
east   M4     ``out_tkeep[7:0]``    output     8      66.444 to 67.116
east   M4     ``out_tlast``         output     1      67.212
east   M4     ``out_tready``        input      1      67.308
east   M4     ``out_tuser[2:0]``    output     3      67.404 to 67.596
east   M4     ``out_tvalid``        output     1      67.692
east   M4     ``out_tdata[63:0]``   output     64     85.164 to 98.892
south  M5     ``apb_paddr[11:0]``   input      12     52.332 to 125.388
south  M5     ``apb_penable``       input      1      53.292
south  M5     ``apb_prdata[31:0]``  output     32     53.388 to 56.364
south  M5     ``apb_pready``        output     1      56.460
south  M5     ``apb_psel``          input      1      56.556
south  M5     ``apb_pslverr``       output     1      56.652
south  M5     ``apb_pwdata[31:0]``  input      32     56.748 to 59.724
south  M5     ``apb_pwrite``        input      1      59.820
south  M5     ``pclk``              input      1      59.916
south  M5     ``presetn``           input      1      60.012
south  M5     ``clk``               input      1      131.724
south  M5     ``rst_n``             input      1      132.780
south  M5     ``scan_in[15:0]``     input      16     136.812 to 201.612
south  M5     ``scan_mode``         input      1      137.964
south  M5     ``scan_out[15:0]``    output     16     138.060 to 139.500
south  M5     ``scan_en``           input      1      195.852
=====  =====  ====================  =========  =====  ==================

Supply pins, with strap width, pitch and position in um:

=======  ======  =====  ======  =======  =====  =====  ================
net      use     layer  straps  run      width  pitch  position
=======  ======  =====  ======  =======  =====  =====  ================
``VDD``  power   M9     51      upright  1.5    5      4.830 to 254.830
``VSS``  ground  M9     52      upright  1.5    5      2.330 to 257.330
=======  ======  =====  ======  =======  =====  =====  ================

Obstructions: LVTN (whole outline), LVTP (whole outline), RVTN (whole outline), RVTP (whole outline), SLVTN (whole outline), SLVTP (whole outline), M1 (whole outline), M2 (whole outline), M3 (whole outline), M4 (whole outline), M5 (whole outline), M6 (whole outline), M7 (whole outline), M8 (whole outline), M9 (whole outline).

Power
-----

VDD and VSS are brought in on a 50 um bump array over the whole block. VDD
bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50i, 50j) um from
the south-west corner of the die, 20 VDD and 24 VSS bumps in all. The block
assumes a 16 um pad under each bump, and takes its current where its M9
straps cross under the pad, at points 4 um apart along each strap
(``flow/bump_sources.tcl`` writes them into ``signoff/tunny_aead.bumps.toml``).
A package that feeds the block from single points rather than from pads of
that size will see a higher drop.

The supply pins are the M9 straps of the abstract, 1.5 um wide on a 5 um
pitch for each rail, VDD and VSS alternating with 1 um between them. Under
them lies an M8 mesh of the same width and pitch. M8 and M9 carry power only
and signals stay on M1 to M7. The abstract blocks every metal layer over the
whole outline, M8 and M9 included, and the threshold-voltage implant layers
as well, so the tile routes no wire over the block.

Static IR drop is held to 19 mV per rail (3% of 0.63 V) at 1.25 times the
power of the power-virus workload, counted from the bumps. The drop in the
package and the bumps themselves is outside that figure. Release 1.3 draws
86.8 mW on the workload at TT (run sr6 on layout u3), 45.1 mW of it in the
17 macros, of which 37.6 mW are fixed estimates, against 82.8 mW in release
1.2 at 690 ps and 162.7 mW in release 1.1. Every macro is clocked only when
it is accessed, so the block's power follows its traffic: the bench's
throughput run draws 1.17 times the workload's power (run a6), within the
1.25 times that the IR figure covers. Run sr6 read 9.4 mV of drop at the
power virus's load, and the project's maps give 11.7 mV on VDD and 6.9 mV
on VSS at 1.25 times, against 6.4 and 4.7 mV in release 1.2 (run sr5) and
13.7 and 16.0 mV in release 1.1 (run sr3).

Scan
----

Full scan runs in 16 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``,
with 19,335 flops in all. The flops are ``SDFHx1``, whose output is
inverted, so a chain with an odd count of inversions returns the complement
of what was shifted in. Lengths and inversion are those of release 1.2. The
flops of each chain and their order follow the layout's placement, and from
release 1.3 on the flops within each chain are reordered after the clock
tree. The flow's chain report of each layout gives them.

=======  ======================================  =========  ========
chains   ports                                   length     inverted
=======  ======================================  =========  ========
0 to 6   ``scan_in[6:0]``, ``scan_out[6:0]``     1,209      yes
7 to 15  ``scan_in[15:7]``, ``scan_out[15:7]``   1,208      no
=======  ======================================  =========  ========

For shift, ``scan_mode`` and ``scan_en`` are held high and ``clk`` runs at
200 MHz. ``scan_mode`` selects ``clk`` for the APB registers and lets the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through. Scan inputs,
scan outputs and both resets have 2 ns of the 5 ns period outside the block.
The scan testbench (``make check-scan``) shifts every chain with both resets
held low. In operation ``scan_mode`` and ``scan_en`` must be held low, and the
scan ports keep the 280 ps budget of the other core ports.

Resets
------

``rst_n`` is the data-path reset and ``presetn`` the APB reset. Both are
active low, asynchronous at the pin and taken through a two-flop
synchronizer of their own clock. ``rst_n`` must also reset the gather DMA,
the scatter DMA and the ring manager, because a request that is in flight on
either side of the block when it is reset is dropped by the block and must
not be continued by its partners. ``presetn`` resets only the APB registers
and may be asserted alone. The minimum lengths, the behaviour of each reset
alone and the ports during reset are given in Tunny-AEAD interface, section
Clocks and resets.

In func only the wire from each reset pin to its synchronizer's first stage
is timed, to one ``clk`` period, with no hold check. In shift the
synchronizers pass the pins straight through, and the resets are timed as
tester inputs.

Leaving test mode
-----------------

After a scan test every register of the block holds scan data, and the fall
of ``scan_mode`` can also disturb the APB domain. The clock multiplexer of
the APB registers switches from ``clk`` back to ``pclk`` with no handshake,
so the fall can give them an extra or a shortened clock pulse (Tunny-AEAD
design specification, section Synthesis warnings). The pulse reaches all 444
registers and nine clock gates of the APB domain: the APB response, the eight
key words, the load command and its request, both stages of the
synchronizers of the acknowledgment, the error counter copies and
``presetn``, and the gates of the read data and the key words. The core registers are not clocked through the
multiplexer, but they hold scan data, the pointers of the keystream queue
among them. No state of either domain is kept across test mode, so every
session key must be loaded again afterwards.

The tile must leave test mode in this order:

#. Hold ``scan_en`` low, so that the flops take their functional inputs.
#. Assert ``rst_n`` and ``presetn`` before ``scan_mode`` falls and keep both
   asserted while it falls.
#. With ``clk`` and ``pclk`` running, keep each reset asserted for at least
   its minimum length (Tunny-AEAD interface, section Clocks and resets),
   counted from the fall of ``scan_mode``.
#. Release ``rst_n`` at the same time as ``presetn`` or later.
#. Make the first APB access and offer the first request only after both
   resets have ended.

The lengths count from the fall, because until then the resets bypass their
synchronizers, whose flops still hold scan data and may take a disturbed
edge. For up to two cycles of each clock after the fall a reset can
therefore be released, and the block's outputs can show scan data, which the
partners of ``rst_n`` ignore because they are in reset too. ``rst_n`` must not
end first because the key-load request of the APB side may hold a 1 from
scan. The core would then start a key load from the key words and session
number left by scan, and a load that finishes before the APB reset clears
the request leaves that session valid with an unknown key.

Stopping both clocks low while ``scan_mode`` changes avoids the pulse but
not the scan data, so the resets are needed in either case.

Every macro clock pin is behind a clock gate of the core domain, whose test
enable is ``scan_en``. In shift each gate is open, and the memories are
clocked with chip enables, addresses and data from the chains, so their
contents are lost in a scan test, session keys among them. ``scan_mode``
does not reach the memory gates, so its fall gives them no extra pulse. From
the first ``clk`` edge of the core reset on, every memory gate is closed
while the reset acts, and after it each gate follows its functional enable.
The duties above therefore also cover the memories, and no further step is
needed for them.

Completion flag
---------------

From release 1.5, bit 24 of the completion is set for a decrypt that the
block streamed rather than held and did not reject (the interface
specification, section Completion). The driver must then treat the
destination as unverified whatever the status. Releases 1.0 to 1.4 report
zero there. The flag leaves through the completion skid's existing bit 24,
so ``cpl_data``'s port timing is that of release 1.4.

Spare cells
-----------

The base layers of releases 1.4 and 1.5 hold 78 groups of spare cells
(the design specification, section Spare cells), 2,028 gates and flops
without the tie-low cells that tie them. Release 1.5 uses 29 of them (the
metal-only stage's report, run mt9 on w7, stage of commit 9abc052), all
in the east half of the south band, near the output unit and the completion memory: the four
flag registers on spare flops of groups 57, 66 and 67, their logic in
groups 55, 66, 67 and 68, three buffers that feed the new gates from busy
nets (groups 67 and 73), and six delay cells in groups 55, 57, 66 and 67 for
hold. A later metal-only fix can take the 1,999 that remain.

================  =====  ====  =====  ====================================
function          spare  used  free   used in groups
================  =====  ====  =====  ====================================
scan flop         156    4     152    g57, g66, g67 (2)
inverter          234    6     228    g55, g66, g67 (3), g68
delay cell        156    6     150    g55, g57 (2), g66 (2), g67
AO21              156    4     152    g66, g67 (2), g68
buffer            156    3     153    g67 (2), g73
OA21              78     2     76     g67, g68
AND2, AND3,       78     1     77     g67
AO32, NAND2       each   each  each
every other gate  78     0     78
tie-high          78     0     78
================  =====  ====  =====  ====================================

The spares' places are in the layout's DEF (``spare_gNN_FUNCTIONk``), and
``make check-spares`` lists every group. Spare flops are scan flops on the
core clock's root, stitched into the chains; the four that release 1.5
uses moved their clock pins onto the output unit's gated branches, and
their scan links were padded for hold with spare delay cells. The chains'
order and lengths are release 1.4's.

Estimates
---------

The SRAM views are typical only, so every path that starts or ends at an
SRAM is timed at SS and FF with the typical view and twice the derate of the
cells, and its setup and hold checks carry 10% as well. Each such path is an estimate. In func no port path starts or ends at an SRAM
(a timing query on the hand-off views of release 1.0, run v2, at SS found
none, and it was not repeated on lp3 or u3, where a port path may also end at a
memory gate's enable), so the
port figures and the timing models rest on the cell views alone. In shift
``rst_n`` reaches the read enables of the two header SRAMs through the
synchronizer's bypass, and that path is an estimate. The insertion delay to
the SRAM clock pins is measured with the typical view's pin load. The power
and IR figures rest on the typical-only Liberty power of the SRAMs (one
clock-pin charge on every edge whether accessed or not) with the
specification's estimates added to it (3.0, 2.0 and 1.2 mW per macro of
256x128, 256x64 and 64x64, 37.6 mW in all).
