# Tunny-AEAD

Tunny-AEAD is the AES-GCM request engine of one virtio-crypto emulation tile
of a DPU: a flat ASAP7 block, `tunny_aead`, for 1.5625 GHz (640 ps at SS,
0.63 V, 100 C). It takes request headers and the gathered payload on 64-bit
streams, encrypts or decrypts with the key of the request's session (512
sessions, AES-128, AES-192 and AES-256), appends or checks the 128-bit tag,
and returns used-ring completions in request order once the scatter DMA has
acknowledged each request. Keys are loaded over APB on their own clock. The
block holds 17 SRAM macros: six for the session table, eight for the release
buffer and three register files for the completion orderer.

![routed layout](doc/layout.png)

The picture (`make doc/layout.png`) is release 1.5's routed layout mt9,
the metal-only revision of release 1.4's layout w7 (flow inputs and stage
of commit 9abc052), without the supply mesh: the SRAM band along the north
edge, the register files near the south-east corner, the logic and its
wiring in the south band.

## Release 1.5

Release 1.5 is the metal-only revision of release 1.4, the 640 ps grade
with spare cells in its base layers: completion bit 24
flags a decrypt that the block streamed rather than held and did not
reject, so that a driver knows when plaintext may have left before the
verdict (`doc/interface.rst`, section Completion). The fix is made on
release 1.4's routed database by rewiring 29 of its spare cells (stage run
mt9); every
instance keeps its master, place and orientation, fill and taps included,
and only wires and vias change. The RTL, bench and model change as patches
in `eco/` to a copy of release 1.4's sources, and `make metal` runs the
stage (the design specification, section Metal-only ECO; `runs/spares.rst`).

Release 1.5's candidate run smt9 (`signoff run
signoff/tunny_aead_metal.toml --record` on mt9, the stage of commit 9abc052
on w7) ended in SIGNOFF PASS: 29 checks passed, the frozen table among them
(ports, pins, pin order, outline, base layers and placement equal to w7's,
and M8 and M9 untouched), with the goals `cells_added`, `cells_removed`,
`cells_moved` and `cells_resized` at 0, the period at 640 ps and both power
goals (13 of 13), in 51.9 minutes; equivalence proved the revision's
netlist equal to the patched synthesis and the patched RTL. Its hand-off
views (run v9, `make handoff-metal`) match release 1.2's outline and 491
pins.

Releases 1.4 and 1.5 are signed off. Their release commit is a803f54. Its
release run sr8 (`make signoff SIGNOFF_ARGS=--release` on a clean clone of
a803f54, with `signoff/pending` empty and no `tb/pending`) rebuilt w7 and
mt9 byte for byte and ended in SIGNOFF PASS with the release bars on both
configurations (29 and 30 checks passed, the record, goals, lock and, for
the revision, the frozen table among them); every own check, both sets of
unit runs and both equivalence runs passed, in 103.9 minutes
(`runs/release.rst`, section Releases 1.4 and 1.5). CI passed 11 of 11
steps on a clean clone of a803f54 with an empty `HOME` (run cw3, 23.9
minutes), and its layout equals w7 byte for byte. The figures below are
those of the candidate runs sw6 and smt9, which sr8's record checks
compared; later commits change documents and run records only.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 640 ps | setup +11.7 ps at SS; hold +9.8 ps at FF; both modes at SS, TT and FF | smt9 |
| the fix's new paths | inside 640 ps and the 345 ps `cpl_` budget | at least +200.9 ps of setup at SS and +14.0 ps of hold at FF on the new ends; `cpl_data[24]` leaves from the skid flop that release 1.4 had | mt9 |
| metal only | no cell added, removed, moved or resized | 0, 0, 0, 0; 29 spares used, 1,999 free; 65 nets rerouted | smt9, mt9 |
| power on the workload at TT | at most 105 mW | 86.9 mW | smt9 |
| standard-cell power | at most 44.7 mW | 41.8 mW | smt9 |
| static IR at 1.25 times the load | 19 mV a rail | 5.9 mV VDD, 5.4 mV VSS (the project's IR maps, run ck7) | smt9 |
| insertion delay | at most 380 ps | 345.1 ps at SS to registers, 343.5 ps to the macro pins (the project's clock check, run ck7) | smt9 |
| bit 24 | the interface specification's table | every row's directed case passes in `test=held`, the three long-AAD cases among them | smt9 |
| equivalence | the revision's routed netlist against the patched RTL | proved by sign-off (equiv, rtl) and by the project's own run with the flag's spare flops under the registers' names | smt9, ck7 |
| coverage and mutants | | 99.86% of lines, 99.61% of branches; 30 of 30 and 19 of 20 mutants (survivor 107) | smt9 |
| DRC and LVS | clean | 0 violations, LVS clean | smt9 |

## Release 1.4

Release 1.4 is release 1.3's function, bench, 640 ps period, outline, macro
places and pins with spare cells in its base layers: 78 groups of 30 cells
(two scan flops, a multiplexer, NAND, NOR, AND, OR, AO, OA, AOI, OAI, XOR,
XNOR, inverters and buffers of two drives, delay cells and ties), 252.5 um2
or 1.5% of the standard-cell area (run ck6), placed by `flow/spares.tcl` from the
floorplan's rows and the registers' places (the design specification,
section Spare cells). It also mends a defect of releases 1.0 to 1.3 that
the flag's bench found: a decrypt with 65,529 to 65,535 bytes of AAD (or
16,777,209 bytes of payload or more) was streamed by the header path but
judged held at the verdict, whose word counts had 13 and 21 bits, so its
output ended on an empty beat; the realigner now counts in 14 and 22 bits,
as the header path does (`doc/interface.rst`, section Output stream). The
fix needs gates that the spares lack, so it is in the base layers. Its
layout w7 also mends the IR drop at its cause (the memory grids' south
halo, and clock buffers moved onto rail vias) and the reset exceptions,
which had come to take scan bypass gates, takes the die from release 1.2's
committed outline, and starts and ends every scan chain on the core clock.

Release 1.4's candidate run sw6 (`signoff run signoff/tunny_aead.toml
--record` on w7, flow inputs of commit 9abc052) ended in SIGNOFF PASS: 28
checks passed, the goals of the grade and the record written, in 42.8
minutes; every own check passed (run ck6), and the equivalence of the routed
netlist with the RTL (`make equivalence`) and 22 of 22 unit runs passed.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 640 ps | setup +18.6 ps at SS; hold +10.5 ps at FF; both modes at SS, TT and FF | sw6 |
| power on the workload at TT | at most 105 mW | 86.9 mW (release 1.3: 86.8 mW) | sw6 |
| standard-cell power | at most 44.7 mW | 41.8 mW (release 1.3: 41.6 mW) | sw6 |
| size | about 85,000 instances | 96,407 cells after synthesis; 111,485 standard cells placed, 2,340 of them spares | sw6 |
| spare cells | at most 2% of the standard-cell area | 252.5 um2, 1.5% of 16,874 um2; every register within 31.9 um of a group | ck6 (`make check-spares`) |
| outline and pins | release 1.2's | die 261.47 x 187.38 um (48,994 um2), taken from release 1.2's outline; the abstract's outline and all 491 pins match release 1.2's reference (v9 on the revision; release 1.4's own in CI run cw3 on the release commit a803f54) | sw6, v9, cw3 |
| starting and final utilization | 63% | 62.9% on release 1.2's outline (63.5% with the spares; w4's netlist gave 63.0%); final 65.8% (65.3% without the spares) | ck6 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal wire on M8 or M9 | sw6 |
| insertion delay | at most 380 ps | 345.1 ps at SS to registers, 343.5 ps to the macro pins; skew 38.7 ps (the project's clock check) | ck6 |
| static IR at 1.25 times the load | 19 mV a rail | 5.9 mV VDD, 5.4 mV VSS (release 1.3: 11.7 and 6.9 mV) | ck6 on sw6's voltages |
| SLVT share | at most 32% | 11.7% of 111,485 cells | ck6 |
| scan | 16 chains, lengths within one flop | 16 chains of 1,218 to 1,219 flops, 156 spare flops among them, each chain's ends on the core clock; 20,045 bits shifted with 0 errors | ck6 |
| throughput and tag latency | 990, 990, 660 beats a kilocycle, 12 cycles | 1000, 996, 666, 11 | sw6 |
| coverage and mutants | | 99.86% of lines, 99.61% of branches; 30 of 30 and 19 of 20 mutants (survivor 107, proved equivalent by `make formal-report`) | sw6 |
| DRC and LVS | clean | 0 violations, LVS clean | sw6 |

### Open in releases 1.4 and 1.5

- The starting utilization is 62.9% (run ck6), not the 63.0% of release 1.3
  (run ck4): the die is release 1.2's outline, and the netlist with the
  realigner's fix is 43 um2 smaller. The requirement's 63% holds to its
  stated precision, and the floorplan check allows a point either way.
- The payload case of the long-request defect (16,777,209 bytes or more)
  runs only in the parser's unit bench, not in the block's bench (about
  2.1 million cycles a request); the AAD cases run in both.
- The 37.6 mW of the macros' fixed power estimates (from the locked limits)
  are 43% of the block's power; the memory views are typical only, so every
  figure on a macro is an estimate, with 10% on its delays and checks.
- The AES ring's round-key registers stay ungated (about 1.3 mW, run a3).
- The enables of the port skids' clock gates still have the least room; no
  rule of their own.
- The scan inputs' hold is timed in func as well, because the scan arcs
  carry no enable condition.
- The metal-only stage anchors a new register at its data, not at its
  gated branch; the review's S6 stands.
- The stage's tap rule for nets with little setup (50 ps, three or more
  loads in mt8 and mt9) rests on two trials; in mt9 the taps' own 11 to
  13 um branches still cost the path from the output unit's `have_result`
  about 13 ps (run tp1; setup at SS +18.5 to +11.5 ps on the stage's
  extraction, mt9),
  and a single tap with a spare inverter was not tried.
- Two unreachable branches and the scan bypass stay uncovered; mutant 107
  is proved equivalent by `make formal-report`, and sign-off still counts
  it a survivor.
- The path, check and ring-map targets are still remade by file date, and
  the kit's files are named by `FLOW_HOME` only, not hashed.

## Release 1.3

This is release 1.3 of the block, the 1.5625 GHz grade of release 1.2's
function on release 1.2's outline, macro places and pins. The RTL, the bench
and the outline are release 1.2's. The core period is one variable of the
constraints (`core_period`, 640 ps), which synthesis and every repair stage
time against, and the crossing and reset bounds follow it. Three flow rules
are new: the scan chains are reordered after the clock tree so that
consecutive links share a clock branch, every signal pin is placed at its
place in release 1.2 from a committed reference, and the memories' setup and
hold checks carry the same 10% as their typical-only delays. The design
specification's section Speed grade 1.5625 GHz gives the starting point (release
1.2's layout missed 640 ps by 23.2 ps on 955 endpoints in run q3), the fixes and their
costs, and `runs/speed_grade.rst` the layouts u1 to u3 and the figures.

At 64 bits a beat, the bench's 1,000 beats per kilocycle of AES-128
encryption (996 decrypting) give one tile 100.0 Gb/s at 1.5625 GHz (99.6
Gb/s decrypting), and four tiles 400 Gb/s (398 Gb/s); the AES-256 workload's
666 beats give 66.6 Gb/s a tile.

Release 1.3 is signed off. Its release commit is 8dd8773. Its release run
sr7 (`make signoff SIGNOFF_ARGS=--release` on a clean clone of 8dd8773, with
`signoff/pending` and `tb/pending` empty) rebuilt u3 byte for byte and ended
in SIGNOFF PASS with the release bars: 29 checks passed, the goals of the
grade (period at most 640 ps, power, standard-cell power) and the record
among them, and every own check and unit testbench passed, in 62.2 minutes
(`runs/release.rst`, section Release 1.3). The figures below are those of
the candidate run sr6 (`make signoff SIGNOFF_ARGS=--record` on the same flow
inputs and layout), which sr7's record check compared. Later commits change
documents and run records only.

CI passed 11 of 11 steps on a clean clone of the release commit with an
empty `HOME` (run cr3), in 25.5 minutes alone on the machine, within its
30-minute aim; its layout equals u3 byte for byte, and its hand-off views
equal those of run v7 apart from the dates in the SPEF and GDS. The CI
service's time for each landing is in `runs/index.rst`, section Continuous
integration.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 640 ps | setup +15.4 ps at SS; hold +11.3 ps (func) and +11.0 ps (shift) at FF; both modes at SS, TT and FF | sr6 |
| power on the workload at TT | at most 105 mW | 86.8 mW (release 1.2: 82.8 mW) | sr6 |
| standard-cell power | at most 44.7 mW | 41.6 mW (release 1.2: 38.0 mW) | sr6 |
| other bench runs | within 1.25 times the workload | throughput 1.17, mix 0.91, keyload 0.77 times (scripts of e87e9a2) | a6 |
| size | about 85,000 instances | 96,769 cells after synthesis, 109,931 placed | sr6 |
| SRAM macros | 17 | 17, each clock pin behind a gate | sr6 |
| outline and pins | release 1.2's | die 261.47 x 187.38 um (48,994 um2); the abstract's outline and all 491 pins equal release 1.2's reference (v7, scripts of e87e9a2; again in cr3 on 8dd8773) | sr6, v7, cr3 |
| final utilization | | 65.6% of the core | sr6 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal nets on M8 or M9 | sr6 |
| insertion delay | at most 380 ps | 351.4 ps at SS to registers, 346.3 ps to the macro pins (the project's clock check) | sr6 |
| static IR at 1.25 times the load | 19 mV a rail | 11.7 mV VDD, 6.9 mV VSS | sr6 |
| SLVT share | at most 32% | 16.2% of 109,931 cells | sr6 |
| scan | 16 chains, lengths within one flop | 16 chains of 1,208 to 1,209 flops, reordered after the tree, 19,881 bits shifted with 0 errors | sr6 |
| hold buffers | | 4,184 (release 1.2: 18,112), counted in the routed DEF | u3 (b1c605a), lp3 |
| throughput and tag latency | 990, 990, 660 beats a kilocycle, 12 cycles | 1000, 996, 666, 11 | sr6 |
| coverage and mutants | | 99.86% of lines, 99.61% of branches; 30 of 30 and 19 of 20 mutants (survivor 107) | sr6 |
| DRC and LVS | clean | 0 violations, LVS clean | sr6 |

### Open in release 1.3

- The 37.6 mW of the macros' fixed power estimates (from the locked limits)
  are 43% of the block's power and do not follow the accesses; the memory
  views are typical only, so every figure on a macro is an estimate, with
  10% on its delays and checks.
- The AES ring's round-key registers reload in most cycles with an
  unchanged key (about 1.3 mW on release 1.1's workload, run a3); they were
  left ungated, because the compare would sit on the ring's admission path,
  which was not timed.
- The enables of the port skids' clock gates have the least room at 640 ps
  (about 81 ps inside the block after `cpl_ready`); the flow's sizing closes
  them, with no rule of their own.
- The scan inputs' hold is timed in func as well, because the scan flops'
  scan arcs carry no enable condition, so most chain-link hold buffers come
  from the func repair; no exception was written for it.
- The chain reorder cost about 4 ps of setup at SS on lp3's placement
  (+26.8 to +23.2 ps by sign-off); no neutral change was run to tell that
  from noise.
- The content stamps cover the flow's stages; the hand-off, path, check and
  ECO targets are still remade by file date, and the kit's files are named
  by `FLOW_HOME` only, not hashed.
- `make -n signoff` runs the sign-off, because its recipe line calls make.
- The ECO stage's scripts stay in `eco/`, and no ECO of the revision or the
  grade has run.
- Mutant 107 survives (equivalent by reading); two unreachable branches and
  the scan bypass stay uncovered.

## Release 1.2

This is release 1.2 of the block: release 1.1's function at lower power.
Every macro clock pin sits behind a clock gate in its memory's wrapper that
opens only in the cycles in which the memory is read or written, the output
stage reads its header window only after a change, and registers that hold
their value in most cycles are clocked through gates of their own (the
design specification, sections Memory clock gating and Register clock
gating). It is built fresh from RTL to GDS with the flow of release 1.1, on
the same outline. Its layout is lp3. Release 1.1's ECO is folded into the
sources: the folded RTL is release 1.1's patched copy byte for byte, and
equivalence proved it equal to x2's routed netlist (run qf1) before any
power change.

Release 1.2 is signed off. Its release commit is 68c0e3a. Its
release run sr5 (`make signoff SIGNOFF_ARGS=--release` on a clean clone of
68c0e3a, with `signoff/pending` and `tb/pending` empty) rebuilt lp3 byte for
byte and ended in SIGNOFF PASS with the release bars: 29 checks passed, the
power goals and the record among them, and every own check and unit
testbench passed, in 59.3 minutes (`runs/release.rst`, section Release 1.2).
The figures below are sr5's, which equal those of the candidate run sr4 on
the same layout. The commits after it up to bff3fa7 change documents, run
records, `signoff/pending` and CI's hand-off step; release 1.3's commits
follow them.

CI passed 11 of 11 steps on a clean clone of the release commit with an
empty `HOME` (run cr1), in 27.2 minutes alone on the machine, within its
30-minute aim, and its hand-off SPEF equals sr5's sign-off parasitics line
for line. The CI service took 39.3 minutes on commit e259b84, whose flow
inputs are the same, and 21.1 minutes on bff3fa7, once its hand-off step ran
two jobs (`runs/index.rst`, section Continuous integration).

| target | required | measured | run |
|---|---|---|---|
| power on the workload at TT | at most 105 mW | 82.8 mW (release 1.1: 162.7 mW) | sr5 |
| standard-cell power | at most 44.7 mW | 38.0 mW | sr5 |
| clock at SS | 690 ps | setup +26.8 ps at SS; hold +10.2 ps (func) and +10.1 ps (shift) at FF; both modes at SS, TT and FF | sr5 |
| size | about 85,000 instances | 97,463 cells after synthesis, 123,245 placed | sr5 |
| SRAM macros | 17 | 17, each clock pin behind a gate (20 gates in the synthesis netlist) | sr5 |
| outline | 1.4:1 at 63% starting utilization | core 259.31 x 185.22 um at 63.0%, die 261.47 x 187.38 um (48,994 um2), those of release 1.x | sr5 |
| final utilization | | 67.6% of the core | sr5 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal nets on M8 or M9 | sr5 |
| insertion delay | at most 380 ps | 340.3 ps at SS to registers, 339.6 ps to the macro pins (the project's clock check); 342.0 ps with sign-off's extraction (v5) | sr5, v5 |
| static IR at 1.25 times the load | 19 mV a rail | 6.4 mV VDD, 4.7 mV VSS | sr5 |
| SLVT share | at most 32% | 9.7% of 123,245 cells | sr5 |
| flops behind a clock gate | | 97.1% on lp1, whose flops and gates lp3 keeps (release 1.1: 87.8% on x2) | g2, g1 |
| scan | 16 chains, lengths within one flop | 16 chains of 1,208 to 1,209 flops, 19,881 bits shifted with 0 errors | sr5 |
| throughput and tag latency | 990, 990, 660 beats a kilocycle, 12 cycles | 1000, 996, 666, 11 | sr5 |
| coverage and mutants | | 99.86% of lines, 99.61% of branches; 30 of 30 and 19 of 20 mutants (survivor 107, as in release 1.1) | sr5 |
| DRC and LVS | clean | 0 violations, LVS clean | sr5 |

The highest-power run of the bench is now throughput, at 1.16 times the
workload's power on lp2 (run a4) and on the release layout lp3 (run a5), so
the IR check at 1.25 times the workload still covers every run.
`runs/low_power.rst` holds the revision's record: the power by unit before
and after, the runs' power, the memory clock arrival, the IR drop and the
before-and-after table.

## Rebuilding the releases

Each release is named by its release commit, which a clone of main holds
(the repository keeps no tags). Each is rebuilt from a clean clone checked
out at that commit (`git checkout COMMIT`) with
`make signoff SIGNOFF_ARGS=--release`, as runs sr2, sr3, sr5, sr7 and sr8 did:

| release | commit | layouts | sign-off configurations |
|---|---|---|---|
| 1.0 | 0983520 | h3 | `signoff/tunny_aead.toml` |
| 1.1 | 66d7e1f | h3, and x2 by the ECO stage on it | `signoff/tunny_aead.toml` and `signoff/tunny_aead_eco.toml` |
| 1.2 | 68c0e3a | lp3 | `signoff/tunny_aead.toml` |
| 1.3 | 8dd8773 | u3 | `signoff/tunny_aead.toml` |
| 1.4 | a803f54 | w7 | `signoff/tunny_aead.toml` |
| 1.5 | a803f54 | w7, and mt9 by the metal-only stage on it | `signoff/tunny_aead.toml` and `signoff/tunny_aead_metal.toml` |

Release 1.1's hand-off views come from `make handoff-eco` in its clone,
release 1.5's from `make handoff-metal`, and release 1.0's, 1.2's, 1.3's and
1.4's from `make handoff` in theirs. Since releases 1.4 and 1.5 share their
flow inputs, `make signoff` builds and signs off both configurations.

## Release 1.1

Release 1.1 is signed off: release 1.0 with one change of function,
made as an ECO on the routed database of 1.0. The four event counters
(ERR_COUNT, BADMSG_COUNT, INVSESS_COUNT and STRAY_ACK_COUNT) hold at 0xFFFF
until the core reset instead of wrapping at 2^16 (`doc/interface.rst`). The
frozen design of 1.0 is unchanged: `rtl/`, the testbench, the constraints and
the flow scripts are those of commit 896db4e, and `make final` rebuilds layout
h3 byte for byte. Every RTL and test change is a patch in `eco/`, and the ECO
is a scripted stage on h3's routed database (`make eco`, the design
specification's section Functional ECO). Its layout is x2.

The figures of release 1.1 come from the ECO's record run sx3 (`signoff run signoff/tunny_aead_eco.toml --record` on
layout x2, commit daed5e7) ended in SIGNOFF PASS with 29 checks passed and
five not applicable (no antenna rules, no rebuilt views, no hardened
sub-blocks, no faults of the project's own, and the record, which it wrote).
The ECO's frozen checks (ports, pins, pin order, outline, clock tree,
placement, M8 and M9) and its goals passed. The release commit of 1.1 is 66d7e1f. Its release run sr3 (`make signoff
SIGNOFF_ARGS=--release` on a clean clone, with `signoff/pending` empty)
rebuilt h3 and x2 byte for byte and ended in SIGNOFF PASS with the release
bars for both configurations: 29 checks passed for the release configuration
and 30 for the ECO's, the records compared, and every own check passed on both
layouts, in 135 minutes (`runs/release.rst`, section Release 1.1). The
figures below come from sx3 and are those of sr3, whose record check compared
them. CI passed 13 of 13 steps on a clean clone of the release commit with an
empty `HOME`. Later commits change documents, run records and
`signoff/pending` only.

| target | required | measured, release 1.1 (layout x2) | run |
|---|---|---|---|
| clock at SS | 690 ps | setup +17.1 ps at SS; hold +9.9 ps at FF (shift), +13.8 ps at FF (func); both modes at SS, TT and FF | sx3 |
| size | about 85,000 instances | 97,138 cells after the patched synthesis, 117,442 placed | sx3 |
| SRAM macros | 17 | 17 | sx3 |
| outline | 1.4:1 at 63% starting utilization | core 259.31 x 185.22 um (48,029 um2) at 63.0%, die 261.47 x 187.38 um (48,994 um2), those of h3 | sx3 |
| final utilization | | 66.7% of the core | sx3 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal nets on M8 or M9; M8 and M9 those of h3 | sx3 |
| insertion delay | at most 380 ps | 326.3 ps at SS (an SRAM clock pin), 322.0 ps to registers; skew at all sinks 96.5 ps, at the registers 36.3 ps | sx3 |
| SLVT share | at most 32% | 14.0% of 117,442 cells | sx3 |
| scan | 16 chains, lengths within one flop | h3's 16 chains of 1,208 to 1,209 flops, flushed in simulation on the ECO's netlist | sx3 |
| static IR drop | at most 19 mV at 1.25 times the power virus | VDD 13.7 mV, VSS 16.0 mV at 1.25 times | sx3 |
| power | | 162.7 mW on the workload at TT, 118.0 mW of it in the 17 SRAMs (80.4 mW of their typical Liberty power and 37.6 mW of the specification's estimates) | sx3 |
| router violations | none | 0 | sx3 |
| DRC and LVS | clean | DRC 0 (103 of the die's 513 windows), LVS clean | sx3 |
| AES-128 encrypt rate | at least 990 beats per 1000 cycles | 1000 | sx3 |
| AES-128 decrypt rate | at least 990 beats per 1000 cycles | 996 | sx3 |
| AES-256 workload rate | at least 660 beats per 1000 cycles | 666 | sx3 |
| tag latency | at most 12 cycles | 11 | sx3 |
| counters | saturate at 0xFFFF, one Gray bit a change | `test=saturate` and the unit testbench `counters_tb` pass, and fail on the RTL of release 1.0 | sx3, `make eco-unit` |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.6% | sx3 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (107 survives, equivalent) | sx3 |

The ECO's own goals, at twice what the cones of the patch need (derived in
`runs/functional_eco.rst`): 317 cells added (goal at most 594), 249 removed
(498), 0 moved (0) and 682 nets rerouted (1,260), by run sx3.

Runs whose names begin with s are sign-off runs; sx are those of the ECO's
configuration. Runs g, k and h are flow runs of the closure work, h3 being
the layout of release 1.0, and x1 and x2 are runs of the ECO stage on h3. Runs
v, a and q are those of `make handoff`, `make activity` and `make paths`. All
are described in `runs/index.rst` with their report excerpts, the ECO in
`runs/functional_eco.rst` with a before-and-after table against release 1.0.
Insertion delay, skew, SLVT share, utilization, chains and the IR maps come
from the project's own checks on each layout.

Closed in this release: the release run sr3 ran with `signoff/pending` empty.
One row has stood there since, under the project's own key `unit`: release
1.0's frozen testbench of the combiner fails in `make unit`, as listed below. The counters
saturate, made as an ECO that leaves the frozen design as it was; the ECO's
netlist is proved equal to the patched RTL in CI. The hand-off SPEF and
timing models come from sign-off's extraction (140.8 pF on h3, 141.2 pF on x2,
equal to sign-off's SPEF), no longer from the layout tool's 154.7 pF. The
synthesis warnings have their causes in the specification, the tile's
duties on leaving test mode are in the integration notes, and an unbounded
proof holds every queue's pointers inside its entries. The ECO stage times
on sign-off's extraction and took the thinnest hold margin, `shift` at FF,
from +7.8 to +9.9 ps. The combiner's unit testbench, which failed on release
1.0 since the digit queue went to three entries, passes in the patched copy.
The ECO was reviewed by a reader who had no part in it, and its fifteen
faults are in `doc/design_review.rst`, section ECO review, with what was done.

Open, and not judged by sign-off:

- The SRAM and register-file views are typical only, and their power is
  their Liberty power with the specification's estimates added, so every
  timing figure that touches an SRAM pin, the power and the IR drop are
  estimates.
- The patched copy's testbench has twelve runs, the most that sign-off
  allows, so `test=saturate` takes the place of the second seed of
  `test=random`; release 1.0's testbench keeps it.
- Only STRAY_ACK_COUNT passes 0xFFFF in the top-level testbench; the other
  three counters do so in the unit testbench alone, at one event in six
  cycles.
- The ECO's repair put 20 hold buffers on release 1.0's APB-to-session scan
  links, which the change of function does not touch, to reach 10 ps of hold
  on sign-off's extraction; the stage reads hold 0.3 ps above sign-off.
- A changed register left out of the ECO's register list would keep its old
  logic through the ECO stage; only the equivalence of the ECO's netlist with
  the patched RTL (CI, and sign-off's equiv) finds it.
- CI is over its 30-minute aim: 33.4 minutes on commit 4978ef7 and 36.9
  minutes on the release candidate 66d7e1f, each with a sign-off run
  sharing the machine; the ECO's steps take about 6 minutes, and no step was
  cut (`runs/index.rst`, section Continuous integration).
- Release 1.0's own testbench of the combiner still fails in `make unit`, as
  its frozen tests stand (13,835 errors at seed 1, row `unit` of
  `signoff/pending`); the mended copy is a patch of release 1.1, which passes
  in `make eco-unit` (run sr3).
- Mutant 107 survives and is listed as equivalent, by reading of the RTL
  (`runs/mutants.rst`). Two branches and the reset synchronizer's scan
  bypass stay uncovered, with findings in `runs/index.rst`.
- The hand-off timing models carry no derate on their clock-to-output arcs,
  which the tile must apply (`doc/integration.rst`).
- The die is 6 um2 under the goal's 49,000 um2. The outline is sized from
  the netlist in whole rows, and this netlist needs 685.01 of the 686 rows;
  one that needs a 687th row (about 0.15% more area) would give a die of
  49,135 um2, over the goal.

The outline follows from the scan netlist at the floorplan of layout h3:
30,171 um2 of cells at scan size, taps and macros at 63% asks for
47,891 um2 of core, which at 1.4:1 rounds up to 686 whole rows and whole
sites as 259.31 x 185.22 um. With a 1.08 um margin on every side the die is
261.47 x 187.38 um, 48,994 um2, inside the goal of 48,300 to 49,000 um2
(doc/plan.rst, section Floorplan).

The design is one flat level, so a flat-timing script across a hierarchy
has nothing to join and the project has none.

The IR maps of both rails at 1.25 times the load (`make ir-maps`, written
by `scripts/ir_map.py`) are release 1.4's, from the voltages of sign-off
run sw6 on w7 (run ck6: 5.9 mV VDD, 5.4 mV VSS). Release 1.0's, from run sr1
on h3, gave 13.7 mV VDD and 16.0 mV VSS at the header SRAMs, as did the
ECO's run sx3:

![VDD drop at 1.25 times the load](doc/ir_vdd.png)
![VSS bounce at 1.25 times the load](doc/ir_vss.png)

The mutant survivors and the coverage misses, with what was found about
each, are in `runs/index.rst` and `runs/mutants.rst`.

## Release 1.0

Release 1.0 is commit 0983520, layout h3. Its release run sr2
(`make signoff SIGNOFF_ARGS=--release` on a clean clone) ended in SIGNOFF
PASS with 29 checks passed and five not applicable, and every own check
passed (`runs/release.rst`). Its figures are in the before-and-after table of
`runs/functional_eco.rst`; setup at SS was +19.1 ps and hold in `shift` at FF
+7.8 ps, which the ECO's repair took to +9.9 ps.

## Sign-off and own checks

The machine's `signoff` command is the project's sign-off and is needed to
build and check it; only SIGNOFF PASS counts as signed off. Its
configuration `signoff/tunny_aead.toml` includes the locked limits, the bump
feed points (`signoff/tunny_aead.bumps.toml`, written by `make bumps`) and the
project's settings (`signoff/tunny_aead.common.toml`). The project's own
scripts measure what the command doesn't (`make checks`):

| check | script | target |
|---|---|---|
| starting and final utilization | `scripts/utilization.py` | `make check-utilization` |
| insertion delay and skew at all sinks, every corner and mode | `scripts/clock_latency.tcl` | `make check-clock` |
| SLVT share | `scripts/slvt_share.py` | `make check-slvt` |
| outline, keep-outs, pin sides, macro orientation, chains and their balance, routing layers, the scan enable tree | `scripts/check_floorplan.tcl` | `make check-floorplan` |
| scan shift through every chain of the routed netlist | `tb/scan_tb.sv` | `make check-scan` |
| no control output unknown after reset, in four states | `tb/xcheck_tb.sv` | `make check-xcheck` |
| IR maps of VDD and VSS at 1.25 times the load, worst drop in mV | `scripts/ir_map.py` | `make check-ir` |
| slack, endpoints, macros, supplies, router violations and open nets against `signoff/pending` | `scripts/check_layout.tcl` | CI steps placed and routed |
| the combiner's GHASH digit queue never holds more than three digits, and every queue's pointers stay inside its entries (unbounded proofs) | `formal/digit_queue.sby`, `formal/queue_bound.sby` | `make formal` |
| the unit testbenches, the counters' own among them | `tests/unit/` | `make unit` |
| flops behind a clock gate | `scripts/gate_share.py` | `make gate-share` |
| an ECO's patch: cones of the changed registers, the removed gates and the goals | `eco/cones.py` | `make eco-cones`, `make check-eco-limits` |
| the spare groups against their plan: masters, ties, open outputs, chain links, area and reach | `scripts/spare_report.py` | `make check-spares` |
| the metal-only stage's own stops: no free spare in reach, a spare already used, a cell that differs from the base | `eco/spare_eco.tcl` | `make metal-cases` |
| the revision's routed netlist against the patched RTL, with the spare flops that carry the added registers under the registers' names | `eco/register_names.py` and the equivalence checker | `make metal-equivalence` |
| mutant 107 equivalent at the block's ports (unbounded proofs of the output unit and the orderer) | `formal/completion_report.sby` | `make formal-report` |
| the abstract's outline and every pin's place, layer and direction against release 1.2 | `scripts/pin_reference.py` | `make handoff` |

Each of them fails on its bad input in `make check-cases`, `make
formal-cases` or `make eco-cases`. The generators of the hand-off views, the activity run and
the path records fail on theirs in `make handoff-cases`, `make
activity-cases` and `make check-paths-case`, and the routed repair stops on
a missing extractor, an extractor that writes nothing, an empty SPEF and a
SPEF cut off part-way in `make routed-repair-cases`.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the `signoff` command, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and the step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench in sign-off with mutants and coverage, the unit testbenches, the flow at full size through detailed routing and the routed repair to GDS, the early sign-off on the placed design, the floorplan and scan check, the bad-input cases and the proofs, the placed and routed layout checks with the bad-input cases of the ECO stage and the routed repair, equivalence of the routed netlist with the RTL, and the hand-off views |
| `make signoff` | every result from a clean checkout to GDS, the metal-only revision included, both sign-off runs, the project's own checks, the unit testbenches and the equivalence runs of both; `SIGNOFF_ARGS=--release` applies the release bars |
| `make eco` | for an ECO: the patched copy, its synthesis, the cones and the ECO stage on the routed database to GDS in the flow's `eco` results (`eco/`) |
| `make metal` | the metal-only revision: the patched copy, its synthesis, the cones with the registers and macro pins that the patch adds, the base table and the stage on the spares of the routed database to GDS in the flow's `metal` results |
| `make check-spares`, `make spare-map` | the spare check and the picture of the groups, with the spares that an ECO report names (`SPARE_USED`) |
| `make metal-picture` | the picture of the revision's routed layout, for `doc/layout.png` |
| `make final` | synthesis, floorplan, placement with setup repair, clock tree, shift-mode repair, routing, the repair on the routed database and GDS in `build/flow` |
| `make handoff` | the hand-off views of the routed layout in `build/handoff`: GDS, LEF abstract, netlists with and without physical cells, SPEF and Liberty of SS, TT and FF, and a standalone SDC of each mode (`doc/integration.rst`), and the abstract's outline and pins checked against release 1.2 |
| `make pin-reference` | release 1.2's outline and pins in `handoff/tunny_aead.1.2.pins.toml`, from the abstract that `PIN_REFERENCE_LEF` names |
| `make handoff-repeat` | the hand-off views against those of another build, from another clone or folder (`HANDOFF_REPEAT_DIR`), file by file, where only the SPEF's date line and the times in the GDS may differ |
| `make activity` | a bench run on the routed netlist (the workload, or `ACTIVITY_RUN=throughput`, `mix`, `keyload` and the others), its SAIF and the power at TT by group and unit in `build/activity/RUN` |
| `make gate-share` | the share of flops behind a clock gate, by unit, in the synthesis and routed netlists |
| `make paths` | the ten worst setup paths of each mode at SS and hold paths at FF, for `runs/signed_off_paths.rst` and `runs/speed_grade.rst` |
| `make endpoint-classes` | every setup end of func at SS under `ENDPOINT_LIMIT` (default 0 ps) with its worst path, and the failing ones by unit and class of cause |
| `make ring-map` | the picture of the AES ring's units on the placed layout |
| `make checks` | the project's own checks on the last layout and sign-off run |
| `make unit` | the unit testbenches in the simulator |
| `make bench-sim` | the top-level bench runs in the four-state simulator |
| `make equivalence` | the routed netlist against the RTL |
| `make check-cases` | each own check on a bad input, expecting its failure |
| `make picture` | the picture of the routed layout |

The flow runs in about 7 minutes on eight threads from an empty folder (6.9
minutes for layout u3) and repeats exactly at that thread count; a complete sign-off run takes about an
hour, most of it in DRC. `build/` is kept outside the checkout (a link to a cache folder)
and is never committed.

Each stage of the flow (synthesis, the import of its netlist, floorplan,
placement, clock tree with the shift-mode repair, routing with the routed
repair, and the final report with GDS) is remade when the content of its
input files or settings differs from that of its last build, and not for a
newer date. The hash of each stage's inputs at its last build is kept in
`build/flow/stamps`. The hand-off views and the ECO's patched copy,
synthesis, cones, stage and map are remade in the same way, with their
stamps in `build/handoff-work/stamps` and `build/eco/stamps` (the ECO
stage's beside the flow's). A stage that reads a layout of another folder
names that folder among its settings, so that the views of another layout
are remade even where its files are older. A stage that is remade remakes
every stage after it, and a changed hook script needs no `make clean`. The
thread count is not among the settings, and a layout built at another count
is kept. `make stamps-case` runs in CI and shows this on a chain of three
small stages and on the hand-off's rules with stand-in scripts.

`make -n signoff` and `make -n ci` print their steps, the sub-make
included, and run none of them.

## Documents

- `doc/plan.rst`: the design specification, with floorplan, power grid and clocking
- `doc/interface.rst`: ports, registers and what they do
- `doc/design_review.rst`: the review of the plan and what covers each case
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the runs and their records
- `runs/release.rst`: the release runs
- `runs/functional_eco.rst`: the ECO of release 1.1
- `runs/low_power.rst`: the low-power revision of release 1.2
- `runs/spares.rst`: the spare cells of release 1.4 and the metal-only revision 1.5
- `eco/`: the ECO stage and its scripts
