Hold repair on the routed database
----------------------------------

Layout f1 passed sign-off with hold at +2.5 ps at FF, well under the flow's
hold margin of 15 ps. The flow's own final report read +4.5 ps, because it
reads the extracted SPEF once for both corners. Timed with the SPEF read for
each corner, f1 read -0.9 ps at FF in func mode, with 86 endpoints under
15 ps at FF and 2 at SS. The worst of them are SRAM write-data pins and
header skid registers. The flow's last hold repair works on global-route
estimates, and these paths lost their margin in detailed routing.

``flow/eco.tcl`` is a stage of its own on the routed database. It runs in
the flow's ``run`` target after ``make route``, as the shift repair does
after the tree, and rewrites ``5_route.odb`` in place, with the stamp
``5_route.eco``. The finish stage reads ``5_route.odb``, so it then writes
``6_final`` (ODB, DEF, netlist, SPEF and GDS) and its report from the
repaired route, and no second finish or flow variant is needed. The stage
extracts with the platform's RCX rules, reads the SPEF into every scene by
name, and times func at both corners against ``HOLD_SLACK_MARGIN``. The
repair serves every loaded scene at one margin, so shift is loaded only
after func is closed, and then both modes are held to
``SHIFT_HOLD_MARGIN``. Each round removes the fillers, repairs with LVT and
RVT hold buffers, legalizes the new and resized cells with every other cell
locked, removes the wires of the nets that those cells touch, and routes
them again in M2 to M7 with the incremental global route and the detailed
router. A router violation or an unrouted net stops the stage before it
writes the database. The fillers go back in, and the design is extracted
and timed again. A mode gets at most ``ECO_ROUNDS`` (3) rounds.

The first trial used the layout tool's hold repair with its default options.
It also padded the endpoints that met the margin narrowly, with 2,513
buffers and 490 resized cells for the 86 endpoints of func, and 2,414
buffers for the 20 of shift. That routed clean as well, at +16.5 ps. The
tool's option for repairing only the endpoints under the margin is now set
in ``tools/tools.mk``, and run k1 needed 96 and 19 buffers::

    before   func   fast       164.9        0.0       -0.9           86
    func round: 96 inserted, 1 resized, 0 moved, 0 removed
    func round: 0 router violations
    before   shift  fast      2571.8        0.0        7.7           19
    shift round: 19 inserted, 0 resized, 0 moved, 0 removed
    after    func   fast       164.9        0.0       15.0            0
    after    shift  fast      2571.8        0.0       10.1            0

A trial on another layout, built from the working tree of that time, ended
a single func round at +11.1 ps with two endpoints still under 15 ps. The
new nets are timed on estimates until they are routed, so the stage now
repeats a round while a mode misses.

Flow view, from ``5_eco.rpt`` (setup WNS and worst hold in ps, TNS 0 in
every row):

=====  ======  ======  ============  ============  ===========  ===========
mode   corner  margin  setup f1      setup k1      hold f1      hold k1
=====  ======  ======  ============  ============  ===========  ===========
func   SS      15      +7.6          +7.6          +1.8         +25.0
func   FF      15      +164.9        +164.9        -0.9         +15.0
shift  SS      10      +2,146.9      +2,136.6      +1.8         +29.9
shift  FF      10      +2,577.8      +2,571.8      -0.9         +10.1
=====  ======  ======  ============  ============  ===========  ===========

The f1 figures of shift come from a timing session on f1's database with
the same extraction. The stage itself times shift only after the func
round, when shift read +7.7 ps at FF.

Sign-off, in ps:

=====  ======  ============  ============  ===========  ===========
mode   corner  setup f1      setup k1      hold f1      hold k1
=====  ======  ============  ============  ===========  ===========
func   SS      +18.0         +18.0         +12.5        +28.4
func   TT      +112.8        +112.5        +9.0         +22.0
func   FF      +159.2        +159.2        +2.5         +13.1
shift  SS      +2,166.9      +2,166.0      +12.9        +28.4
shift  TT      +2,436.0      +2,435.8      +9.8         +19.8
shift  FF      +2,582.7      +2,583.0      +2.5         +8.7
=====  ======  ============  ============  ===========  ===========

The f1 column is the complete run sf3, and k1's is run sk1 with ``--only
slack,electrical,routing`` on k1's DEF, which passed all three (36, 13
and 6 items, with 0 opens, shorts and rule violations of 120,058 signal
nets, and no net above M7). Sign-off reads k1's worst hold about 2 ps below
the flow. Its worst func path at FF runs from ``u_session.load_key[135]``
to the write data of a key SRAM, at +13.1 ps, which the flow read above
15 ps, and its worst shift path at FF is the input ``presetn`` into its
synchronizer, at +8.7 ps. The flow's margins therefore are not exact
sign-off figures.

Run k1 added 115 cells (113 ``BUFx2_ASAP7_75t_R`` and two
``BUFx4_ASAP7_75t_R``) and resized one earlier hold buffer from ``BUFx2`` to
``BUFx4``, for 8.5 um2 of cell area. The SLVT share stays at 14.2% of 117,530 cells (``make check-slvt``).
No clock net was touched, and ``make check-clock`` on k1 reads the same
insertion delay as on f1, 377.2 ps at SS to the latest SRAM against the
limit of 380 ps. The router left no violation and no wire on M8 or M9. The
``make final`` call from the routed database took 106 s on four threads,
about 70 s of it in the stage and the rest in the finish stage and the GDS.

Run a second time on its own output, the stage printed
``nothing to repair: ...`` and left ``5_route.odb`` and ``6_final.def``
byte for byte as they were, in about 30 s.

Not checked: the stage's own stops (a changed clock net, router violations,
unrouted nets) were not seen to fire. The flow does not time TT, where
sign-off read +9.0 ps of hold on f1. DRC, LVS, IR and the rest of sign-off
were not run on k1.

On the later layouts the stage ran as part of ``make final`` from an empty
folder, one round in each mode:

======  ===========================  ==============  ==============  ===================
layout  hold at FF before, func      func round      shift round     sign-off hold at FF
======  ===========================  ==============  ==============  ===================
h2      +3.4 ps, 86 under 15 ps      104 buffers     18 buffers      +9.1 ps (sh2)
h3      +6.6 ps, 87 under 15 ps      93 buffers      5 buffers       +7.8 ps (sh3)
======  ===========================  ==============  ==============  ===================

Both routed with 0 router violations. Sign-off's worst hold at FF is in
``shift`` on both layouts, as on k1, 1 to 2 ps below the flow's 10 ps
margin there; in ``func`` it read +13.1 ps on h2 and +13.8 ps on h3.
