# Tunny-AEAD

Tunny-AEAD is the AES-GCM request engine of one virtio-crypto emulation tile
of a DPU: a flat ASAP7 block, `tunny_aead`, for 1.45 GHz (690 ps at SS,
0.63 V, 100 C). It takes request headers and the gathered payload on 64-bit
streams, encrypts or decrypts with the key of the request's session (512
sessions, AES-128, AES-192 and AES-256), appends or checks the 128-bit tag,
and returns used-ring completions in request order once the scatter DMA has
acknowledged each request. Keys are loaded over APB on their own clock. The
block holds 17 SRAM macros: six for the session table, eight for the release
buffer and three register files for the completion orderer.

![routed layout](doc/layout.png)

The picture (`make doc/layout.png`) is the routed layout h3 (commit
896db4e), without the supply mesh: the SRAM band along the north edge, the
register files near the south-east corner, the logic and its wiring in the
south band.

## Release 1.0

This is release 1.0 of the block, and the block is signed off. The release
commit is 0983520. Its layout is h3, built from commit 896db4e, the last
commit that changes the RTL, the constraints or the flow. Later commits
change documents, run records and `runs/signoff.csv` only, and clean
rebuilds gave the same DEF at eight threads.

The release run sr2 (`make signoff SIGNOFF_ARGS=--release` on a clean clone
of 0983520, with `signoff/pending` empty) ended in SIGNOFF PASS with the
release bars: 29 checks passed, the record among them (its 19 figures equal
`runs/signoff.csv`), and five had nothing to judge. Every own check passed
in the same call. CI passed all ten steps on a clean clone of the release
commit with an empty `HOME`. The record of the release run, with excerpts
of its timing, drop, DRC and LVS reports, is in `runs/release.rst`.

The complete sign-off run sr1 (`make signoff SIGNOFF_ARGS=--record` on a
clean clone of commit 896db4e, 58 minutes) rebuilt the flow to GDS and ended
in SIGNOFF PASS: 28 checks passed and six were not applicable (no frozen
database, no antenna rules in the kit, no rebuilt views, no hardened
sub-blocks, no faults of the project's own, and the record, which this run
wrote to `runs/signoff.csv` rather than compared). Every own check passed in
the same call. Both modes, `func` and `shift`, were timed at SS, TT and FF
with extracted parasitics, and static IR was fed at the bump points of the
plan with the workload run's activity. Its layout is byte for byte the one of
run h3. The RTL is frozen (doc/plan.rst, section RTL freeze); the one change
after the freeze, the three-entry digit queue, has a proof as its reason.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 690 ps | setup +19.1 ps at SS; hold +7.8 ps at FF (shift), +13.8 ps at FF (func); both modes at SS, TT and FF | sr1 |
| size | about 85,000 instances | 96,804 cells after synthesis, 117,374 placed | sr1 |
| SRAM macros | 17 | 17 | sr1 |
| outline | 1.4:1 at 63% starting utilization | core 259.31 x 185.22 um (48,029 um2) at 63.0%, die 261.47 x 187.38 um (48,994 um2) | sr1 |
| final utilization | | 66.7% of the core | sr1 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal nets on M8 or M9 | sr1 |
| insertion delay | at most 380 ps | 326.2 ps at SS (an SRAM clock pin), 321.4 ps to registers; skew at all sinks 96.5 ps, at the registers 35.7 ps | sr1 |
| SLVT share | at most 32% | 14.0% of 117,374 cells | sr1 |
| scan | 16 chains, lengths within one flop | 16 chains of 1,208 to 1,209 flops, flushed in simulation | sr1 |
| static IR drop | at most 19 mV at 1.25 times the power virus | VDD 13.7 mV, VSS 16.0 mV at 1.25 times (10.9 and 12.8 mV at 1.0 times) | sr1 |
| power | | 162.7 mW on the workload at TT, 118.0 mW of it in the 17 SRAMs: 80.4 mW of their typical Liberty power and 37.6 mW of the specification's estimates added to it | sr1 |
| router violations | none | 0 | sr1 |
| DRC and LVS | clean | DRC 0, LVS clean | sr1 |
| AES-128 encrypt rate | at least 990 beats per 1000 cycles | 1000 | sr1 |
| AES-128 decrypt rate | at least 990 beats per 1000 cycles | 996 | sr1 |
| AES-256 workload rate | at least 660 beats per 1000 cycles | 666 | sr1 |
| tag latency | at most 12 cycles | 11 | sr1 |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.6% | sr1 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 (107 survives, equivalent) | sr1 |

Runs whose names begin with s are sign-off runs. Runs g, k and h are flow
runs of the closure work, h3 being the release layout, and runs v, a and q
are those of `make handoff`, `make activity` and `make paths`. All are
described in `runs/index.rst` with their report excerpts. Insertion delay,
skew, SLVT share, utilization, chains and the IR maps come from the
project's own checks in the `make signoff` call of run sr1.

Closed in this release: nothing stands in `signoff/pending`. The placed
design meets 690 ps at SS with ideal clocks (+19.0 ps in run g1), after a
setup repair at placement. A repair stage on the routed database holds hold
to the flow's margins. The SRAM clock pins each have a BUFx12, which brought
the latest macro pin from 377.2 to 326.2 ps. A proof cut the combiner's
digit queue to the three entries it can use. The signed-off paths, the
memory clock, the power figures and the hand-off views each have a record
in `runs/`, and `doc/design_review.rst` lists the findings that changed the
design.

Open, and not judged by sign-off:

- The SRAM and register-file views are typical only, and their power is
  their Liberty power with the specification's estimates added, so every
  timing figure that touches an SRAM pin, the power and the IR drop are
  estimates.
- Hold in `shift` at FF is the thinnest margin (+7.8 ps); the flow's
  repair on the routed database aims at 10 ps and reads about 2 ps above
  sign-off.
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
by `scripts/ir_map.py` from the voltages of sign-off run sr1; the release
run sr2 drew the same maps byte for byte):

![VDD drop at 1.25 times the load](doc/ir_vdd.png)
![VSS bounce at 1.25 times the load](doc/ir_vss.png)

The mutant survivors and the coverage misses, with what was found about
each, are in `runs/index.rst` and `runs/mutants.rst`.

## Sign-off and own checks

The machine's `signoff` command is the project's sign-off and is needed to
build and check it; only SIGNOFF PASS counts as signed off. Its
configuration is `signoff/tunny_aead.toml`, which includes the locked limits
and the bump feed points (`signoff/tunny_aead.bumps.toml`, written by
`make bumps`). The project's own scripts measure what the command doesn't:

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
| the combiner's GHASH digit queue never holds more than three digits (an unbounded proof) | `formal/digit_queue.sby` | `make formal` |

Each of them fails on its bad input in `make check-cases` or `make
formal-cases`. The generators of the hand-off views, the activity run and
the path records fail on theirs in `make handoff-cases`, `make
activity-cases` and `make check-paths-case`.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the `signoff` command, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and the step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the flow at full size through detailed routing and the routed repair to GDS, the early sign-off on the placed design, the floorplan and scan check, the bad-input cases and the digit-queue proof, the placed and routed layout checks, equivalence of the routed netlist with the RTL, and the hand-off views |
| `make signoff` | every result from a clean checkout to GDS, the complete sign-off run and the project's own checks; `SIGNOFF_ARGS=--release` applies the release bars |
| `make final` | synthesis, floorplan, placement with setup repair, clock tree, shift-mode repair, routing, the repair on the routed database and GDS in `build/flow` |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF abstract, netlists with and without physical cells, SPEF and Liberty of SS, TT and FF, and a standalone SDC of each mode (`doc/integration.rst`) |
| `make activity` | the power-virus workload on the routed netlist, its SAIF and the power at TT by group and unit in `build/activity` |
| `make paths` | the worst setup and hold paths of each mode at SS and FF, for `runs/signed_off_paths.rst` |
| `make ring-map` | the picture of the AES ring's units on the placed layout |
| `make checks` | the project's own checks on the last layout and sign-off run |
| `make unit` | the unit testbenches in the simulator |
| `make bench-sim` | the top-level bench runs in the four-state simulator |
| `make equivalence` | the routed netlist against the RTL |
| `make check-cases` | each own check on a bad input, expecting its failure |
| `make picture` | the picture of the routed layout |

The flow runs in about 5 minutes on eight threads from an empty folder and
repeats exactly at that thread count; a complete sign-off run takes about an
hour, most of it in DRC. `build/` is kept outside the checkout (a link to a cache folder)
and is never committed.

## Documents

- `doc/plan.rst`: the design specification, with floorplan, power grid and clocking
- `doc/interface.rst`: ports, registers and what they do
- `doc/design_review.rst`: the review of the plan and what covers each case
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the runs and their records
- `runs/release.rst`: the release run
