Design review
=============

The plan was reviewed before the RTL by reviewers who had no part in it and
who worked concrete cases through it. A second set of cases was worked on the
plan afterwards. Each row gives the failing case, its severity, the fix taken
into Tunny-AEAD design specification and Tunny-AEAD interface and the run that
covers it. Bench runs are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With 5 units, AES-128 blocks after AES-256 ones meet a returning block in unit 0; one block is lost and its credit never returns.
     - A block enters only into a slot that is empty as it reaches unit 0 and keeps it for all its laps.
     - ``test=mix``; assertion in ``tunny_aes_ring``
   * - R2
     - high
     - A request cut short after 80 of 100 bytes leaves issued key stream behind, so every later request is off by two blocks with status OK.
     - Every request pops exactly its issued key-stream blocks and its J0 mask, used or not, so the rest is discarded in order.
     - ``test=faults``
   * - R3
     - high
     - 13 bytes of AAD and 8179 of payload are 8192 bytes but 1025 words, one more than a half holds.
     - A decrypt is held when ceil(AAD / 8) + ceil(payload / 8) is at most 1024, and streams otherwise.
     - ``test=held``
   * - R4
     - high
     - A reload writes K2 while valid stays set, so a request in between gets K2 with the old H.
     - The load clears valid, writes key and H together, then sets valid; a request reads all of them in one access.
     - ``test=keyload``
   * - R5
     - high
     - A held 4 KB decrypt drains for 512 cycles while the next encrypt waits, giving two thirds of a beat a cycle.
     - One 2048-word buffer: a held request takes at most half, and the next request is written into the other half.
     - ``test=mix`` (alternating rate 996 beats per 1000 cycles, run b3), ``test=held``
   * - R6
     - high
     - The round with key XOR ahead of the S-box, MixColumns, final-round bypass and loop mux is near 595 ps against about 530 ps; SLVT would pass 32%.
     - AddRoundKey merged into MixColumns, rk0 at entry, final round into an exit register, round key preselected; SLVT counted from the first placement.
     - placed timing at SS, runs p1 and p2 (WNS -38.3 and -25.4 ps); SLVT 7.1% in p2
   * - R7
     - high
     - One source point a bump at 50 um reads about 24 mV at 1.0 times the load against 15.2 mV.
     - Each bump feeds its rail where its M9 straps cross under a 16 um pad, with a dense M8 and M9 mesh, M7 straps of each rail every 5.4 um, dense memory straps on the register files, and the register files moved 16.2 um in from the east edge.
     - sign-off ir: 10.8 mV on VDD and 13.0 mV on VSS at 1.0 times (sign-off runs sp1 and sf3 on layout f1, commits 28984ca and 86720a1); the project's IR map reads 13.5 and 16.3 mV at 1.25 times (sp1); on the release layout h3, 10.9 and 12.8 mV at 1.0 times and 13.7 and 16.0 mV at 1.25 times (run sr1)
   * - R8
     - medium
     - A key load taking the next set in turn costs the next request 18 to 21 ring cycles.
     - A load borrows a free set ahead of the next request and costs one ring block. With no free set it takes the set of the request waiting behind the one that issues blocks and restores it after (finding D3).
     - ``test=workload`` (666 beats per 1000 cycles, run b3), unit bench ``keystream_tb``
   * - R9
     - medium
     - A lone 16-byte encrypt has its payload in by cycle 3 and its key stream at 26, so the tag leaves 30 cycles after.
     - A payload beat is taken only once its key stream and the request's J0 mask have arrived.
     - ``test=latency``
   * - R10
     - medium
     - A held 4 KB decrypt showed its verdict on its last beat, 521 cycles after its last payload beat.
     - A held decrypt shows its verdict on its first released or empty beat.
     - ``test=latency`` (worst 12 cycles)
   * - R11
     - medium
     - A core reset alone leaves the DMAs in mid-request, so every later header pairs with the wrong payload.
     - ``rst_n`` also resets both DMAs and the ring manager; the testbench resets its partner models with it.
     - ``test=resets``
   * - R12
     - medium
     - The macro band fits the 239 um core only with at least 10,600 um2 of cells, and in R0 the SRAM clock pin is 84 um from the logic.
     - The band is derived from the first synthesis; macros are flipped (MX) so clock and control pins face the logic.
     - floorplan check in CI, insertion-delay script

Second review
-------------

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - With 5 units an AES-128 block entering 2 cycles after the last AES-256 block leaves before it, so the combiner swaps two key-stream blocks; two blocks can also need the exit register at once.
     - A block enters only if it will leave at least one cycle after every block admitted before it, which keeps exits in order and one a cycle.
     - ``test=mix``; assertion in ``tunny_aes_ring``
   * - S2
     - high
     - An APB reset clears the key words just before the core writes them, so a session becomes valid with a zero key.
     - The core captures the key words, waits 4 cycles before it uses them, and abandons the load, leaving the session invalid, as soon as the synchronized request is seen low before the valid bit is set.
     - ``test=resets`` (APB reset at each cycle of the handshake), unit bench ``session_tb``
   * - S3
     - medium
     - An encrypt with no AAD and no payload has no defined input framing, so the parser may hang or take the next request's payload.
     - Such a request sends one beat with ``in_tkeep`` zero and ``in_tlast`` high.
     - ``test=random``, ``test=latency``
   * - S4
     - high
     - Eight key-stream credits settle at 947 beats per 1000, against 990.
     - The keystream queue holds 2 x ``ROUND_UNITS`` blocks, and 2 x ``ROUND_UNITS`` + 2 once the port waits for three blocks ahead (finding D1).
     - ``test=throughput`` (1000 beats per 1000 cycles)
   * - S5
     - medium
     - A lone 16-byte AES-256 encrypt or an AAD-only request shows its tag about 22 cycles after the last beat.
     - Payload beats wait for their key stream and for the request's J0 mask (R9).
     - ``test=latency``

Closure findings
----------------

Reading the signed-off layout f1 gave four findings that changed the design
or the flow. Each row names the report or proof that showed it.

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - finding
     - fix
     - covered by
   * - C1
     - medium
     - With ideal clocks, the placed design missed 690 ps at SS by 74.9 ps (TNS -1,088 ps) behind single weak drivers on long nets, such as an x1 scan flop driving 18 fF; the AES ring's units were already folded by the placer.
     - Setup repair after the placement's electrical repair, before the tree (Tunny-AEAD design specification, section Timing repair).
     - placed layout check in CI; placed WNS +19.0 ps in run g1 (``runs/placement_repair.rst``)
   * - C2
     - medium
     - Sign-off read hold at +2.5 ps at FF against the flow's 15 ps margin, lost in detailed routing after the last repair on route estimates.
     - A repair stage on the routed database that extracts, times both modes at SS and FF and repairs hold to the flow's margins with an incremental route.
     - sign-off slack; +13.1 ps in func and +8.7 ps in shift at FF on f1 (run sk1, ``runs/eco.rst``)
   * - C3
     - low
     - The fourth entry of the combiner's GHASH digit queue is never written, so it served no function and left three mutants alive.
     - The queue holds three entries.
     - ``make formal`` (an unbounded proof, with two failing cases); mutants 30 of 30 and 19 of 20 in run mf2 (``runs/mutants.rst``)
   * - C4
     - medium
     - Each SRAM clock pin hung on a copy of the neighbouring leaf's BUFx4 into 25 fF, so the upper release row arrived 44 ps after the registers, 2.8 ps under the 380 ps cap, and gave the block's closest hold path.
     - Every macro clock pin gets a BUFx12 of its own (Tunny-AEAD design specification, section Clock tree).
     - ``make check-clock``: latest macro pin 326.2 ps at SS, registers 321.4 ps (layout h3, ``runs/memory_clock.rst``)

ECO review
----------

The functional ECO of release 1.1 (the patches, ``eco/cones.py``,
``eco/functional_eco.tcl``, ``eco/eco.mk`` and the ECO's sign-off
configuration) was read against the requirements by a reviewer who had no
part in it, at commit 5b565ce with the test patches still in progress. Each
fault came with a failing case, run on crafted inputs where that was cheap
and argued otherwise. The table gives the faults in order of severity and
what was done. None of them was present in the layout that the trial x1
wrote, except the 20 hold buffers of E5.

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - fault and failing case
     - disposition
   * - E1
     - high
     - ``make signoff`` from a clean checkout never wrote the patched design description that the ECO's configuration names, so its sign-off could not run; only CI's bench step made it.
     - ``make eco`` writes it (commit 604ad58).
   * - E2
     - high
     - The changed registers are a pattern matched in the patched netlist alone: a routed register under the pattern that the patched netlist lacks, or a changed register outside it, kept its old logic while the stage passed (crafted netlists).
     - The cone script fails when the two netlists do not hold the same registers (``make eco-cases``). A changed register left out of the pattern is found only by the equivalence of the ECO's netlist with the patched RTL, which CI and sign-off run; the specification says so.
   * - E3
     - medium-high
     - The repair rounds saw only new and resized cells, so a pin swap, a removed buffer, rebuilt logic or a moved cell would have left stale wires (argued).
     - Swaps, buffer removal and rebuilt logic are off; every cell's pins, nets and place are compared after each round, changed pins are rerouted and a moved cell stops the stage; cells on clock nets keep their size.
   * - E4
     - medium
     - Two of the layout tool's own options stood in the ECO script outside ``tools/``.
     - The repair options come from ``tools/tools.mk`` (``ECO_REPAIR_ARGS``, ``ECO_HOLD_REPAIR_ARGS``).
   * - E5
     - medium
     - The 10 ps hold margin on sign-off's extraction puts 20 buffers on the release's APB-to-session scan links, which the patch does not touch, and a comment said the repair touched new cells only.
     - Kept, because those links held the release's thinnest margin (+7.8 ps in shift at FF); the comment and the specification now say that every end under 10 ps is repaired.
   * - E6
     - medium
     - The router moved the wires of 12 nets whose pins did not change, which the stage neither reported nor checked for clock nets.
     - Each reroute compares the wire length of every net, lists those moved beside the patch (9 of the 12; three kept their length) and stops on a clock net.
   * - E7
     - medium
     - No saturation test in the committed ECO, so a mutant that removes the saturation would survive; the test patch in progress dropped the second random seed; no target ran the new unit testbench on the patched copy.
     - ``test=saturate`` and ``counters_tb`` landed (commit daed5e7) and fail on the frozen RTL; the seed gives way because the testbench allows twelve runs (specification, section Functional ECO); ``make eco-unit`` runs the unit testbenches of the patched copy.
   * - E8
     - medium-low
     - None of the ECO's own refusals had a bad-input case.
     - ``make eco-cases``: an added register, a pattern that matches nothing, a gate on an output port, a stale limits file and a missing register in the stage.
   * - E9
     - low-medium
     - The cone script kept gates that drive input ports rather than output ports, so a gate on an output port was listed as dead (crafted netlist; the stage then stopped).
     - Output ports keep their drivers (``make eco-cases``).
   * - E10
     - low
     - No record of the ECO, and the interface still said the counters wrap.
     - ``runs/functional_eco.rst``; the interface and the specification's section Functional ECO.
   * - E11
     - low
     - The antenna report was not read, and no placement check followed the fill.
     - The kit has no antenna rules, so the check is gone; a placement check follows the fill.
   * - E12
     - low
     - The cone script read no function from cell names such as ``A2O1A1Ixp33``, so such a cell in another threshold voltage was copied rather than reused (neither netlist holds one).
     - The name pattern takes every cell name.
   * - E13
     - low
     - The stage printed counts, not names, and counted new cells as resized.
     - The report lists every added, removed and resized cell and every rerouted net; resized counts cells of the routed design only.
   * - E14
     - low
     - A removed patch left the patched copy stale; the stage did not depend on its margins or on the tools' settings.
     - The patch list is kept as content; the stage depends on ``eco/eco.mk`` and ``tools/tools.mk``.
   * - E15
     - low
     - The ECO script is long, with 16 procedures and its own first placement of the new cells.
     - Left as it is: the procedures serve repeated work (the repair rounds reuse fill, legalization, routing and timing), and the first placement is a pull towards the connected pins ahead of the legalizer.

Review of the memory clock gating
---------------------------------

The specification's section Memory clock gating, with the sections it
touches, was read against the requirements, the RTL of release 1.1's function
and the memory models by a reviewer who had no part in it, before the RTL
changed (commit 75b9331 holds the section as read). The reviewer worked the
cases below by hand, cycle by cycle, and timed release 1.1's layout x2 for
the clock arrivals. No case gave a result at a port that differs from
release 1.1. The faults concern the section itself.

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - fault and failing case
     - disposition
   * - L1
     - medium
     - The gate's place in the tree was not given, and the section Clock tree still hung the macro pins on leaf nets. Balanced as a register sink, the gate adds its delay to the macro pin (about 377 to 381 ps against the 380 ps cap on x2's arrivals, and hold into the release banks at FF near -15 ps); hung where the BUFx12 was, the enables lose 42 to 50 ps (the completion read enable would keep about 14 ps).
     - The tree builder drives each gate as a sink and gives its net a root buffer beside it, which balances the gated branch with the registers; hanging the gates on leaf nets was tried and spread the macro pins over 149 ps, against 18 ps (section Clock tree). Covered by the clock check and sign-off's clock and slack checks on the revision's layout.
   * - L2
     - low
     - The ICGx5 cannot come from ``tunny_clock_gate``, which names ICGx1, and the platform bars every ICG cell from synthesis and repair.
     - ``tunny_clock_gate`` takes a ``MACRO`` parameter that gives ICGx5; the synthesis netlist holds 20 of them.
   * - L3
     - low
     - The header read rule left open the count, the event cycle, the value during reset and where ``alloc`` comes from.
     - A three-bit count is loaded with 7 by reset, a header write or a move, ``hrec_ren`` is low during reset, and the header write is a channel of Internal interfaces. The output stage's unit testbench drives the header write; run on commit 3c3bec1's RTL before it did, with the header write unconnected, it failed with 10 errors at both seeds.
   * - L4
     - low
     - A key load abandoned after its settle time still writes its row (an APB reset while the key is sent for its subkey), which the section denied.
     - The section now says which abandoned loads write, as in release 1.1. Covered by the key-load runs of the top-level testbench and the session table's unit testbench.
   * - L5
     - low
     - The gate delay of about 50 ps is 52 to 56 ps into a macro pin, and four reads would cover the window, so seven is margin.
     - Both stated.

.. list-table::
   :header-rows: 1

   * - case
     - finding
     - test or run that covers it
   * - a read in the first cycle after the gate opens
     - The latch takes the enable in the low phase and passes the edge at which release 1.1 acted, for every memory kind.
     - every top-level testbench run, whose every request reads a session and the release banks after idle cycles
   * - a write and a read to one bank in one cycle
     - A release bank is never written and fetched at once, so one edge serves the write. A header register file can be written and read at one edge and returns the old data, and the slot is read again. The completion file is never written and read at one edge.
     - the release buffer's and orderer's unit testbenches and the top-level runs ``throughput`` and ``mix``
   * - ``scan_mode`` or ``scan_en`` changing
     - ``scan_mode`` reaches only the APB clock multiplexer and the reset bypass. In shift every gate is open. A change of ``scan_en`` is held off by the latch.
     - synthesis reports no new SV-265 case (20 reports, as before); the scan shift check on the routed netlist
   * - reset of either domain with a gate closed or open
     - Every enable source is reset; the first edge of the reset may still pass one access, as before. An APB reset reaches the session gates only through the synchronized request.
     - the four-state reset check on the routed netlist and the top-level run ``saturate``, which resets both domains
   * - a held decrypt draining while the next request writes
     - Each bank is clocked exactly in its write and fetch cycles, and a dropped decrypt opens no gate.
     - the top-level runs ``held`` and ``faults``
   * - the header read rule
     - Every slot of the window is read after each change in the same cycle as before, so no window entry, valid flag or head register differs in a cycle in which it is used.
     - the output stage's unit testbench, whose stand-in returns unknown data without a read, and every top-level run

Review of the speed grade
-------------------------

The specification's section Speed grade 1.5625 GHz, with the sections it
touches, was read against the requirements by a reviewer who had no part in
it. The reviewer read the timing of release 1.2's layout lp3 at 640 ps (run
q3) and of the grade's first layout u1 (sign-off's timing reports of run
su1), and worked the cases below. The section as read is that of commit
e9affd1 with the first draft of the section, before the changes in the
last column.

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - fault and failing case
     - disposition
   * - G1
     - medium
     - The port paths into the enables of the port skids' clock gates had no budget. The gate's clock pin leads the mean arrival by 139 ps and asks 54 ps of setup, so ``cpl_ready`` leaves about 81 ps inside the block; u1 spends 69 ps of it in four stages (+12.4 ps, the block's worst end). ``in_tvalid`` and ``hdr_valid`` keep +14.2 and +17.6 ps. The port class was put down to registers near the root, which fits only ``spare_valid``.
     - Budgets at 640 ps derives both figures and names the ends; the port class text is corrected. Sizing closes them; a shorter gated branch, and then an RTL change with the report as its reason, are named as the next fixes. Covered by sign-off's slack check, whose gating checks time each enable.
   * - G2
     - medium
     - Seven of lp3's failing ends at 640 ps are clock gate enables, and the rules put five of them in the skew class, whose median skew (-18.6 ps) does not fit their leads of 91 to 118 ps. The completion read gate (-5.3 ps on lp3) was not reported, and section Memory clock gating still quoted 58.3 ps from release 1.1 at 690 ps.
     - A class of its own, clock gate enable, ahead of launch flop; the table and text give it (5 ends, worst -8.0 ps; the two port gates stay under port budget). Memory clock gating gives the figures at 640 ps (-5.3 ps on lp3, +31.0 ps on u1).
   * - G3
     - medium
     - The 10% derate of the typical-only memory views scales their delays, not their setup and hold checks: u1's reports show a flat 50 ps at ``ren_in`` and ``wd_in``, so writes (+25.5 ps) and hold at FF (+9.8 ps) carried no margin for the macros' unknown corner checks.
     - The constraints derate the memories' checks by 10% too (``-cell_check``; the timer derates a hold check by the early factor, so both factors are 1.10), and the routed repair pads hold to 10 ps with them. Covered by sign-off's slack checks on the final layout.
   * - G4
     - medium
     - The power at 640 ps was not derived, and the cost was named as SLVT share and leakage, while leakage at TT is about 0.2 mW and the cost is dynamic power (38.0 mW times 1.078 is about 41.0 mW against 44.7 mW). The section did not say that the four bench runs are repeated at 640 ps.
     - Power at 640 ps derives the cells' and the block's power, the throughput ratio and the IR drop, and names the runs repeated. Covered by sign-off's power goals and IR check and by ``make activity`` for the four runs.
   * - G5
     - medium
     - The Fixes list named a scan reorder after the tree that the flow did not have, while section Test said the chains are stitched after placement and the same list said the tree is left as it is.
     - The reorder is in the flow (``flow/scan_reorder.tcl``), and section Test gives it: each chain keeps its flops, ends and length. Covered by the scan shift check and the floorplan check on the final layout, and by shift hold at FF.
   * - G6
     - low
     - Useful skew was declined because of the 10 ps margin on scan links, which is the repair's target rather than a limit, and scan-link hold is timed in ``func`` as well.
     - The reason is now u1's closure without it, the port budgets' reference and sign-off's 32 ps window, and the hold buffers that each ps would cost (254 links under 15 ps on u1).
   * - G7
     - low
     - The routed repair reads +10.5 ps of hold at FF on u1 where sign-off reads +9.8 ps at a session SRAM's write data.
     - Section Timing repair says that the stage's reading and sign-off's differ by up to 0.7 ps at macro inputs.
   * - G8
     - low
     - The introduction, Budgets and Timing repair still gave 690 ps and about 530 ps of logic and wire.
     - Each gives 640 ps, or the period, and about 480 ps.
   * - G9
     - low
     - Run q3 and the run record of the grade did not exist, u1's working folders clashed with earlier run names, and the record of sign-off figures still held 0.69 ns.
     - The run records' section Speed grade 1.5625 GHz names q3, u1 and the later runs; the sign-off record is written again on the final layout.
   * - G10
     - low
     - The logic-depth class was said to be GHASH only (39 of 59 ends), and the launch-flop class x2 flops (158 of 210).
     - The text gives the units and the flop sizes.

.. list-table::
   :header-rows: 1

   * - case
     - finding
     - test or run that covers it
   * - port paths at 640 ps with the locked outside budgets
     - The tightest are the enables of the port skids' gates (+12.4 ps from ``cpl_ready``, +14.2 ps from ``in_tvalid``, +17.6 ps from ``hdr_valid`` on u1). The tightest flop ends keep +26.8 ps and the outputs more than +72 ps. See G1.
     - sign-off's slack and clock checks on the final layout
   * - the memory clock gates' enables, gates in the north band and access logic in the south band
     - All 20 enables are timed as gating checks and pass on u1, the completion read gate closest at +31.0 ps, the release banks' gates at +58.2 ps or more. See G2.
     - sign-off's slack check
   * - useful skew taking hold from scan links in ``shift`` at FF
     - Not used. Shift hold at FF on u1 is +9.8 ps at a macro input and +10.5 ps on the worst scan link. See G6.
     - sign-off's slack check at FF in both modes
   * - the key-load crossings, bounded to one core period
     - The bound follows ``core_period``; the crossings keep at least 379 ps of it on u1, and the pclk tree arrives ahead of the clk tree at every corner, so ignoring the latency is conservative. The synchronizer argument counts cycles. No fault.
     - sign-off's slack and crossing checks; the top-level run ``keyload``
   * - the macros' typical-only views with their 10% derate
     - Reads keep +107.3 ps at SS on u1, so an access 1.45 times the typical would still pass. Writes and hold depend on the checks. See G3.
     - sign-off's slack check; the path report's memory table
   * - power and IR drop at the higher clock
     - Not at risk; see G4.
     - sign-off's power goals and IR check; ``make activity`` for the four runs

Review of the spare cells and the metal-only fix
------------------------------------------------

The specification's sections Spare cells and Metal-only ECO, the stage
(``eco/spare_eco.tcl``) and the fix's patch were read against the
requirements by a reviewer who had no part in them. The reviewer worked the
cases below on layouts w2 and w3, the stage's trials mt4 (on w2) and mt6 (on
w3) and timing sessions of their own, at the stage of commit 82042d5,
before the changes in the last column.

.. list-table::
   :header-rows: 1

   * - row
     - severity
     - fault and failing case
     - disposition
   * - S1
     - medium
     - A tap took the nearest free buffer to the driver within the whole reach, not one beside it: in mt4 the tap of ``u_output.result_decrypt``'s net stood 16.8 um from its driver and 0.5 um from its load, and the net's worst setup path went from 55.3 to 27.1 ps at SS; ``have_result``'s went from 25.6 to 18.3 ps and set the design's WNS. The stage ended with "still needs" and exit 0 on any miss left.
     - A tap is taken only within 6 um of the driver, and otherwise the loads are taken directly; a setup or hold miss left at the end stops the stage. Covered by the revision's trial on the release layout (mt7) and sign-off's slack check. On the later layout w5 (trial mt8) the loads taken directly cost ``have_result``'s path 32 ps and stopped the stage at -1.6 ps; a net with under 50 ps of setup now takes two or more new loads through the buffer nearest its driver if it is nearer than the loads together, which is the case the reviewer did not object to (one branch for several loads), and mt8 ended at +16.6 ps.
   * - S2
     - medium
     - Hold cells were chosen by distance from the macro's centre, not its pin, and chained nearest first, so the farthest cell drove the pin: ``wdata_in[24]`` of the completion memory gained 51.8 ps of hold and lost 120.6 ps of setup, and a 60 ps need at a session memory's address pin would have taken cells 44 to 52 um away, more than the pin's setup allows. The mended end's setup was not checked.
     - Cells are chosen nearest the pin's shape and the nearest one drives the pin; every round is timed again and a setup miss stops the stage. Covered by mt7 and sign-off's slack check.
   * - S3
     - low
     - The stage mends every end under 10 ps since commit 82042d5, while the specification said each new end; in mt6 it spent a delay cell on the reset synchronizer's first stage, 9.1 ps in ``shift`` at FF before the patch, a miss of the layout's own repair target.
     - The specification says that every end under 10 ps is mended. Release 1.4's first layout w4 had no end under 10 ps (+10.6 ps at FF in both modes), nor has its release layout w7 (+10.5 ps by sign-off, sw6). On the revision mt9 the stage left none under 10 ps on its own extraction (+10.6 ps), and sign-off reads +9.8 ps at FF in func (smt9), above zero.
   * - S4
     - low
     - The stage and the spare check held different rules for a free spare flop: the check followed the repair's inverter pairs on a chain link, the stage did not, so two spare flops of w3 counted as used.
     - The stage follows inverters too. Covered by ``make check-spares`` and the stage's count of free spares.
   * - S5
     - low
     - The group's tie-high cell was never offered, because the stage skipped every tie cell, while the specification said it stood ready.
     - A tie-high spare with its output open counts as free. The cone script still takes a constant one from the design's own tie nets, which the specification now says.
   * - S6
     - low
     - A new register's spare was chosen without regard to its gated branch: in mt4 ``done_streamed`` went 25 um from the done gate's net, which grew to 46.3 um and clocks six done registers 9.2 to 9.8 ps later at SS.
     - Left as it is; the moved arrivals are inside the tree's skew and sign-off's clock check judges them. Listed as open.
   * - S7
     - low
     - The specification gave w2's figures, called the design's flops LVT (w3's are 16,940 RVT, 1,892 LVT and 503 SLVT), and gave only the wire's own delay for the reach (about 30 ps at SS with an SDFHx1 driving 30 um, not 2.5 ps).
     - Figures of the release layout (w4 then, w7 now), the thresholds as they are, and the loaded delay.

.. list-table::
   :header-rows: 1

   * - case
     - finding
     - test or run that covers it
   * - reach from the fix's registers and the completion port to the nearest free spares, within 640 ps and the 345 ps ``cpl_`` budget
     - On w3 a free spare flop stands 16.2 um from the beat registers, 12.3 um from the skid entries and 12.7 um from the done registers, and a group 20.2 um from every ``cpl_data`` pin. The fix adds no port path; ``cpl_*`` slack stayed at 43.1 ps (outputs) and 30.6 ps (inputs) in mt6, and the new ends keep at least 305 ps of setup.
     - the stage's path report; sign-off's slack and clock checks on the revision
   * - spare flops on the tree and in the chains, hold at FF in both modes
     - Spare flops on root leaves arrive at 299.8 to 308.5 ps at SS, on gated leaves at 320.2 to 324.9 ps, inside 380 ps. Moving one to a gated leaf costs 17 to 21 ps of hold on the link into it and gives 8 to 20 ps to the link out; the stage mends them (mt6: +10.8 and +10.7 ps). The 16 chains hold 15 of 1,218 flops and one of 1,219 on w3, spares included, and a used spare keeps its scan input and enable.
     - sign-off's slack and clock checks; ``make check-scan`` on the revision's netlist
   * - ties and open outputs
     - Each group's 56 tied inputs hang on ties of 16, 16, 16 and 8 loads; after the fix no tie net is left without a load and no used spare has a pin left tied or open. The completion memory's old tie is left driving one pin, like 520 other one-pin nets of the layout. The spares leak about 1.3 uW at TT and their flops' clock pins take about 0.2 mW.
     - ``make check-spares``; sign-off's power and IR checks
   * - routing tracks for the new nets
     - The fix's nets lie at x 188 to 257 um, y 10 to 70 um, where the signal tracks of M2 to M4 are 10 to 18% used against 15 to 30% in the south band; 106 of w3's 107 global-route overflow edges are in the SRAM band. Both trials routed with 0 router violations. A fix in the congested south band has not been tried.
     - the stage's router report; sign-off's routing and DRC checks
   * - hold repair with spare cells only
     - 18 delay cells stand within 60 um of the completion memory; three took ``wdata_in[24]`` from -31.2 to +20.6 ps at FF, about 17 ps each. See S2 for a need of 60 ps.
     - the stage's rounds; sign-off's slack check
   * - equivalence with the spares present, and of the revision with the patched RTL
     - Not run at the time of reading. Sign-off's equivalence, rtl, structure and crossings checks passed on w3 with the spares present (run sw3); the revision's are in its sign-off run. The project's own run ended INCONCLUSIVE on mt7, since the checker paired none of the flag's four registers with the spare flops that carry them; with the spare flops renamed to the registers' names in the compared netlist it passed on mt8.
     - sign-off's equiv and rtl checks on both configurations; ``make metal-equivalence``

Findings after release 1.5
--------------------------

Six defects of release 1.5 were found at its ports and in CI after its
release. Each is mended in the RTL, the constraints or the flow of the next
layout, and each test below fails on release 1.5's sources.

.. list-table::
   :header-rows: 1

   * - row
     - failing case
     - fix
     - covered by
   * - D1
     - With 5 units, a lone AES-192 or AES-256 encrypt of 80 to 640 bytes showed its first tag beat 14 to 15 cycles after its last payload beat (16 back to back): the port took a beat while one key-stream block lay ahead of the realigner, though up to two beats already waited in the payload skid.
     - The port waits for three key-stream blocks from the realigner's block, or all that the request has left, and a beat of the next request for that request's first block; the keystream queue holds 2 x ``ROUND_UNITS`` + 2 blocks, which keeps 1000 beats per 1000 cycles.
     - ``test=latency`` (9 cycles for these cases), unit bench ``realign_tb``
   * - D2
     - An AES-128 encrypt whose AAD ends in a beat that completes two words, then a payload beat of 1 to 8 bytes, showed its tag 13 cycles after that beat: seven digits followed the second-to-last beat at one a cycle through the three-entry digit queue.
     - The combiner passes its first digit straight to the GHASH input stage when its queue is empty, which takes a cycle out of every digit's path; the worst case is 12 (design specification, section Budgets).
     - ``test=latency``, unit bench ``combiner_tb``
   * - D3
     - With the output held in a long request and another request behind it, both round-key sets were held by requests waiting for credits, and a key load waited for the output (STATUS.busy high for as long as ``out_tready`` was low).
     - With no free set, a load takes the set of the waiting request, which has issued nothing, keeps that request's key and expands it again once the load block has left the ring.
     - unit bench ``keystream_tb`` (subkey within 64 cycles of the load with both sets held)
   * - D4
     - An APB write whose setup phase fell in the first ``pclk`` cycle after ``presetn`` rose was answered OKAY and not done, because its response and strobes were registered at an edge inside the synchronized reset.
     - An access whose setup phase ends inside the APB reset is decoded again in its first access cycle out of reset, while ``apb_pready`` is still low, and carried out as answered.
     - unit bench ``apb_tb`` (KEY0, LOAD and KEY1 written in and just after the reset)
   * - D5
     - The header port closed at 63 outstanding requests with every well formed header, because its count sees the port's handshake a cycle late.
     - A last header beat at the port chooses between two limits computed from the count, so the port closes only at 64 and the pins still reach no adder.
     - unit bench ``parser_tb`` (exactly 64 outstanding)
   * - D6
     - CI read only the func-mode slack of the flow's report, and the repair on the routed database ended a remaining miss with a note, so a shift-mode hold miss at FF passed CI.
     - CI times both modes at SS and FF on the placed and routed layouts against ``signoff/pending``, and the routed repair stops with an error on a slack below 0.
     - ``make layout-slack-case``, ``make routed-repair-cases``

Changes to the plan
-------------------

The release buffer is one 2048-word buffer rather than two halves used in
turn. With single-port SRAMs and halves used in turn, back-to-back held 4 KB
decrypts wait for each verdict before a half can be written again, which
gives about 981 input beats per 1000 cycles against the goal of 990, by a
count of the cycles of one verdict wait per two requests (no run). With
eight word-interleaved SRAMs a write and a read collide only at a distance of
a multiple of eight words, and a held request still fills at most half of the
buffer.
