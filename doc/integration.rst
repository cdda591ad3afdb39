Integration notes
=================

Tunny-AEAD is one flat hard block of the virtio-crypto tile, 261.47 x 187.38 um
in ASAP7, on the tile clock at 1.5625 GHz (640 ps). The tile sees it only through the
hand-off views below.

This is release 1.6. It has the function of release 1.5 and mends six
defects of release 1.5 (the design review, section Findings after release
1.5). Four of them are seen at the ports: the tag latency, key loads behind
stalled requests, APB accesses at the end of the APB reset and the 64th
outstanding request. The block is laid out anew from synthesis on release
1.2's outline, macro places and pins, with spare cells in its base layers.

The views are built from layout w10 (flow inputs of commit 5cf6055) by
``make handoff`` in run v11.

Views
-----

``make handoff`` builds every view from the final layout of the flow
(``6_final.odb``, ``6_final.def`` and ``6_final.gds``) and the committed
constraints, into ``build/handoff`` or the folder that ``HANDOFF_DIR`` names.
The layout is read from the flow's base results, or from the folder that
``HANDOFF_RESULTS`` names, so the views of another layout with the same file
names are built by setting that variable. No view is committed. In run v11
``make handoff`` took about 15 minutes on four threads.

================  ===================================  ===========================================================
view              file                                 content
================  ===================================  ===========================================================
layout            ``tunny_aead.gds``                   the routed block, with the cells and memories merged
abstract          ``tunny_aead.lef``                   outline, signal pins, supply pins, blockage of every layer
netlist           ``tunny_aead.v``                     logic cells and memories, 114,359 instances
physical netlist  ``tunny_aead.physical.v``            all 245,259 cells with their supply pins, fill, decap, taps
parasitics        ``tunny_aead.SS.spef`` (TT, FF)      every net of the routed block, one file a corner
timing models     ``tunny_aead.func.SS.lib`` (TT, FF)  the block as one cell in mode func, one file a corner
constraints       ``tunny_aead.func.sdc`` (shift)      each mode with every value written out
pin table         ``tunny_aead.pins.rst``              the table under Pins, made from the abstract
================  ===================================  ===========================================================

``make handoff-latency``, ``handoff-budgets`` and ``handoff-arcs`` time the
views (the clock arrivals, the port budgets and the models against flat
timing) into ``build/handoff-work``, and ``make handoff-cases`` runs the
generators on their bad inputs.

Two builds of the views from one layout are equal byte for byte apart from
the ``*DATE`` line of the SPEF files, and the GDS differs only in its
records' times when the flow wrote it again. ``make handoff-repeat`` holds
the views to this against another build's (``HANDOFF_REPEAT_DIR``).

The netlist leaves out the 130,900 cells that have supply pins only. The SPEF
files are extracted by OpenROAD from the DEF, with the flow's via resistances
and the platform's rules, as sign-off extracts them. The rules hold a single
model, so the three files are one extraction written under each corner's name.
In run v11 they hold 154.1 pF of wire capacitance on 114,238 nets, and they
equal the SPEF of sign-off run sw8 line for line after the date.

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
the block with both DMAs. The table gives the clock arrival at the clock
pins of the registers, which include the 152 spare flops, and of the 17
SRAMs (the register files have two each). It is measured from the ``clk``
port on the flow's final netlist and SPEF with the 5% derate (earliest with
the early derate, latest with the late one), in run ck8 on layout w10. The
mean is the mean arrival at the registers that the port budgets count from,
as the header of run v11's hand-off SDC of func gives it. The clock check
does not run at TT, where that header gives a mean of 224.6 ps.

======  ===================  ===========  ===========  ===========
corner  sinks                earliest     latest       mean
======  ===================  ===========  ===========  ===========
SS      20,101 registers     269.4 ps     344.1 ps     306.8 ps
SS      20 SRAM clock pins   280.4 ps     333.6 ps
FF      20,101 registers     156.7 ps     204.5 ps     177.7 ps
FF      20 SRAM clock pins   161.0 ps     196.5 ps
======  ===================  ===========  ===========  ===========

Every SRAM clock pin is driven by the clock gate of its memory's wrapper,
placed beside the pin, through a root buffer that the tree builder puts
after the gate. The gate opens only in the cycles in which the memory is
read or written. The latest register arrives 35.9 ps under the limit at SS,
and the latest SRAM clock pin 46.4 ps under it. In shift the 444 APB
registers join the ``clk`` tree, and the latest register still arrives at
344.1 ps at SS. ``pclk`` reaches the 444 APB registers between 210.4 and
256.7 ps at SS, and between 127.6 and 155.1 ps at FF. The arrivals come from
``make check-clock``, which runs ``scripts/clock_latency.tcl`` at SS and FF
in both modes.

Port timing
-----------

Every port is registered at the boundary. Drivers are taken as
``BUFx4_ASAP7_75t_L`` and loads as 4 fF, or 10 fF on completions, APB and scan.
Input and output delays count from the mean clock arrival at the block's
registers, so the tile closes its side of each port against that arrival and
not against the ``clk`` pin. The hand-off SDC names, for each clock, the
register clock pin that lies nearest the mean at SS, TT and FF together, and
every delay refers to it (``-reference_pin``). In run v11 that pin lies within
0.1 ps of the mean of each clock at every corner in func.

The table gives each interface's budget outside the block, the time left
inside (the period less the budget and the 21 ps setup uncertainty), the worst
setup slack at SS and the part of the inside time that the block uses, and the
worst hold slack at FF, for inputs and outputs. The inputs' minimum delay is
0 ps, so the tile must hold each input until the mean clock arrival. The
figures come from ``make handoff-budgets`` in run v7 on release 1.3's layout
u3, with that layout's hand-off SDC of func and SPEF, and have not been
measured on w10.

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

On w10, sign-off run sw8 timed every port with the same budgets and found no
miss. Its worst setup path in func at SS starts at a header pin
(``hdr_data[98]`` into the header skid, +9.1 ps). At SS the clock of every
port register arrives within 17.6 ps of the mean of ``clk``, or 6.7 ps of
that of ``pclk``.

The APB budget is 2 ns of the 4 ns ``pclk`` period. In shift every scan port
and both resets have 2 ns of the 5 ns period.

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

The setup and hold arcs carry the block's derates. The clock-to-output arcs
carry no derate, so the tile must put its 5% cell derate on the block's
instance as on its own cells (``set_timing_derate -cell_delay``, not
``-cell_check``). Without it the late arcs are short and the early ones
long, which hides setup and hold misses at the tile. On release 1.3's layout
u3 (run v7) the setup and hold arcs equalled flat timing of the routed block
to 0.1 ps, and the derated clock-to-output arcs came within 0.4 ps of it,
against up to 25.8 ps at SS without the derate (the run records, section
Views of release 1.3). ``make handoff-arcs`` has not been run on w10. The
block must be timed with propagated clocks, because its clock pins carry the
insertion delay as clock-tree arcs, which an ideal clock skips. The models
hold no clock uncertainty and cover func only. Shift is timed from the
netlist and SPEF.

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
cannot be parsed fails as well. In run v11 the abstract of w10 matches the
reference in its outline (261.468 x 187.38 um), its 491 pins and their 592
shapes.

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
package and the bumps themselves is outside that figure. Release 1.6 draws
87.7 mW on the workload at TT (run sw8 on layout w10), 45.1 mW of it in the
17 macros, of which 37.6 mW are fixed estimates, and 42.6 mW in the standard
cells. Every macro is clocked only when it is accessed, so the block's power
follows its traffic. On release 1.3's layout u3 the bench's throughput run
drew 1.17 times the workload's power (run a6), within the 1.25 times that the
IR figure covers, and that run has not been repeated on w10. Run sw8 read
4.2 mV of drop on VDD and 4.0 mV on VSS at the workload's load, and the
project's maps give 5.2 and 5.0 mV at 1.25 times (run ck8).

Scan
----

Full scan runs in 16 chains, chain k from ``scan_in[k]`` to ``scan_out[k]``,
with 20,545 flops in all, the 152 spare flops among them. The flops are
``SDFHx1``, whose output is inverted, so a chain with an odd count of
inversions returns the complement of what was shifted in. The flops of each
chain follow the layout's placement, and their order within the chain is set
again after the clock tree. The flow's chain report of each layout gives
them.

=======  ======================================  =========  ========
chains   ports                                   length     inverted
=======  ======================================  =========  ========
0        ``scan_in[0]``, ``scan_out[0]``         1,285      yes
1 to 15  ``scan_in[15:1]``, ``scan_out[15:1]``   1,284      no
=======  ======================================  =========  ========

For shift, ``scan_mode`` and ``scan_en`` are held high and ``clk`` runs at
200 MHz. ``scan_mode`` selects ``clk`` for the APB registers and lets the reset
synchronizers pass ``rst_n`` and ``presetn`` straight through. Scan inputs,
scan outputs and both resets have 2 ns of the 5 ns period outside the block.
The scan testbench (``make check-scan``) shifts every chain with both resets
held low, and in run ck8 it checked 21,103 bits with 0 errors. In operation
``scan_mode`` and ``scan_en`` must be held low, and the scan ports keep the
280 ps budget of the other core ports.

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

Bit 24 of the completion is set for a decrypt that the block streamed rather
than held and did not reject (the interface specification, section
Completion). The driver must then treat the destination as unverified
whatever the status. The flag is part of the RTL. The output unit registers
it with each beat and carries it through the port skid to the orderer, which
writes it into bit 24 of the completion memory. Releases 1.0 to 1.4 report
zero in that bit.

Spare cells
-----------

The base layers hold 76 groups of spare cells (the design specification,
section Spare cells), 2,280 cells of 246.0 um2, or 1.41% of the
standard-cell area. Without the 304 tie-low cells that tie them they are
1,976 gates and flops. Release 1.6 uses none of them. ``make check-spares``
found the data inputs of every spare tied low and its outputs open, apart
from the spare flops' scan links, on w10 (run ck8), so a metal-only fix can
take any of them. Of the groups, 39 stand in the south band, 22 in the SRAM
band and its channels, and 15 in the east column below the register files.

==============  ========  ===============================================================
function        in all    cells in each group
==============  ========  ===============================================================
scan flop       152       two ``SDFHx1``
inverter        228       two ``INVx1``, one ``INVx3``
buffer          152       one ``BUFx2``, one ``BUFx4``
delay cell      152       two ``HB1xp67``
AO21            152       two ``AO21x1``
other gates     76 each   one each of ``AO22x1``, ``AND2x2``, ``AND3x1``, ``AO32x1``,
                          ``AOI21x1``, ``AOI22x1``, ``NAND2x1``, ``NOR2x1``, ``OA21x2``,
                          ``OAI21x1``, ``OAI22x1``, ``OR2x2``, ``XNOR2x1``, ``XOR2x1``
tie-high        76        one ``TIEHIx1``
tie-low         304       four ``TIELOx1``
==============  ========  ===============================================================

The spares' places are in the layout's DEF (``spare_gNN_FUNCTIONk``), and
``make check-spares`` holds every group to its mix of cells. The spare flops
are scan flops on the core clock's root and are already stitched into the
chains, so a fix that uses one keeps the chains' order and lengths.

Estimates
---------

The SRAM views are typical only, so every path that starts or ends at an
SRAM is timed at SS and FF with the typical view and twice the derate of the
cells, and its setup and hold checks carry 10% as well. Each such path is an
estimate. In func no port path is known to start or end at an SRAM. A timing
query at SS on the hand-off views of release 1.0 (run v2) found none, and it
has not been repeated on later layouts, where a port path may also end at a
memory gate's enable. The port figures and the timing models therefore rest
on the cell views alone. In shift ``rst_n`` reaches the read enables of the
two header SRAMs through the synchronizer's bypass, and that path is an
estimate. The insertion delay to the SRAM clock pins is measured with the
typical view's pin load. The power and IR figures rest on the typical-only
Liberty power of the SRAMs (one clock-pin charge on every edge whether
accessed or not) with the specification's estimates added to it (3.0, 2.0
and 1.2 mW per macro of 256x128, 256x64 and 64x64, 37.6 mW in all).
