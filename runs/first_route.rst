First routing and the first complete sign-off
---------------------------------------------

Run r1 took the design from the placement of p2 through the tree, global and
detailed routing to GDS in about two minutes on eight threads. Timing met in
the flow's view (worst setup slack +8.9 ps), but the router left 132
violations::

    128 violation type: Cut Spacing    net:VSS  Layer V6  x 100.744 and 100.858
      4 violation type: Metal Spacing  inst:u_release.bank[1,3,5,7]  Layer M4  y 143.976-144.024

The V6 faults lie under one core M7 strap that crosses the west edge of a
session SRAM. There the core grid's V6 array and the memory grid's array
sit 4 nm apart. The M4 faults lie at the shared edge of each release stack,
where a pin of the upper SRAM meets the lower one. The stacks now stand
1.06 um apart. A trial with the M7 straps moved (r2, not committed) only
moved the V6 faults to another SRAM edge, since the straps alternate every
5.4 um and no offset clears every edge. The memory grid was then given a
1 um halo that keeps the core grid off the SRAMs (r3). That routed clean,
but it also took one rail's M7 strap off two of the 8.36 um register files,
and the flow's final report stopped on it (PSM-0069), so r3 wrote no GDS.
In r4 the register files have a grid of their own without the halo.

The first complete sign-off (sf1) ran on r3's database in 36 minutes and
failed nine checks. Four came from r3 itself (grid, macros, ir, and drc and
lvs without a GDS), and r4 had already fixed them. Structure listed 24
unread inputs, the reserved header bits 127:106 and ``apb_paddr[1:0]``,
which the interface ignores. They are now listed with that reason. Record
failed because no recorded run existed yet. The other two failures were
shift-mode misses::

    fail slew/func/SS: 130 pins over; worst rebuffer1922/A 0.3793 ns (at most 0.32)
    fail hold/shift/FF: -0.020067 ns, u_apb.g_counter[3].u_count_sync.capture[0]$_DFF_P_/QN
         to u_keystream.u_key_expand.newest[108]$_DFF_P_/SI; 136 of 40621 endpoints miss

Both lie where func mode's case analysis hides them from the flow. The
slew misses are on the scan enable tree, whose nets are constant in both
modes, so the flow's repair never measured them. The hold misses are chain
links from APB registers to core registers. Func mode false-paths hold
between the two clocks, but in shift both domains take ``clk``. A stage of
its own (r5) now runs after the tree on the saved database with the shift
constraints. It repairs hold with 10 ps of margin (461 buffers, 23
resizes), then, with ``scan_en`` free and global-route parasitics, the
enable tree (20 nets). Placement estimates had put the same nets under the
limit. Sign-off run sc1 checked r5's slack and electrical items and passed
both.

=====  ========  ===========  =================  ===========  =====================================
run    commit    router DRC   flow setup slack   GDS          sign-off
=====  ========  ===========  =================  ===========  =====================================
r1     ef8834c   132          +8.9               yes          \-
r3     a476127   0            +12.0              no           sf1: 20 passed, 9 failed
r4     55b1a7d   0            +18.5              yes          \-
r5     1fadf3a   0            +7.8               yes          sc1: slack +15.3 / +7.4 ps, electrical
=====  ========  ===========  =================  ===========  =====================================

A clean build of r5 from an empty folder gave the same netlist and DEF,
byte for byte, in 3.5 minutes. The scan enable tree has 14 levels of
buffers in r4 and 15 in f1, which the shift period of 5 ns leaves unchecked
for speed.
