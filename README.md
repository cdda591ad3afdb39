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

The picture (`make doc/layout.png`) is release 1.6's routed layout w12
(flow inputs of commit 353bdd4), without the supply mesh: the SRAM
band along the north edge, the register files near the south-east corner,
the logic and its wiring in the south band.

## Release 1.6

Release 1.6 is release 1.5's function, laid out anew from synthesis on
release 1.2's outline, macro places and pins, with the spare cells of
release 1.4 in its base layers, all of them free. Completion bit 24, which
flags a decrypt that the block streamed rather than held and did not
reject, is part of the RTL (`doc/interface.rst`, section Completion). Six
defects of release 1.5 are mended (`doc/design_review.rst`, section Findings
after release 1.5):

- the tag of an AES-192 or AES-256 encrypt took up to 16 cycles, and up to
  13 behind an AAD end that completes two words; the payload port now waits
  for three key-stream blocks ahead, the keystream queue holds 12 blocks,
  and the combiner's first digit goes straight to GHASH;
- a key load waited for the output while stalled requests held both
  round-key sets; it now takes the waiting request's set and restores it;
- an APB access whose setup phase fell inside the APB reset was answered
  OKAY and not done; it is now carried out as answered;
- the header port closed at 63 outstanding requests; it closes at 64;
- CI judged only func-mode slack; it now times both modes at SS and FF on
  the placed and routed layouts, and the routed repair stops with an error
  on a slack below 0.

Release 1.6's candidate run sw10 ended in SIGNOFF PASS: 28 checks passed,
the goals of the grade (period at most 640 ps, power, standard-cell power,
the bench's rates and latency, the die area) among them, and the record
written to `runs/signoff.csv`, in 93 minutes. Layout w12 was built from an
empty build folder in a clean clone of 353bdd4 (DEF md5 a1546d90), and the
same clone ran `make signoff SIGNOFF_ARGS=--record`. The project's own
checks of that call (run ck10) passed, the starting utilization among them,
24 of 24 unit runs passed, and equivalence proved the routed netlist equal
to the RTL (`make equivalence`). CI passed 11 of 11 steps with an empty
`HOME` on a clean clone of 353bdd4 (run cw7, 59.0 minutes beside sw10); its
layout equals w12 byte for byte, and its hand-off abstract matches release
1.2's outline and all 491 pins. No release run (`make signoff
SIGNOFF_ARGS=--release` on a clean clone of the release commit) has been
made for w12. The release-bar run sr9 passed on layout w11, which CI's
placed check then failed (`runs/utilization.rst`). `signoff/pending` is
empty.

| target | required | measured | run |
|---|---|---|---|
| clock at SS | 640 ps | setup +14.1 ps at SS (a GHASH operand into a result register); hold +10.8 ps at FF in func and in shift; both modes at SS, TT and FF | sw10 |
| power on the workload at TT | at most 105 mW | 87.6 mW | sw10 |
| standard-cell power | at most 44.7 mW | 42.5 mW | sw10 |
| tag latency | at most 12 cycles, from the last payload beat taken to the first tag beat or verdict | 12 (`test=latency`, lone AES-192 and AES-256 encrypts and the AAD end that completes two words among its cases) | sw10 |
| throughput | 990, 990 and 660 beats a kilocycle | 1000 (AES-128 encrypt), 996 (decrypt), 666 (AES-256 workload) | sw10 |
| outstanding requests | 64 | 64: `hdr_ready` low at 64 outstanding, and with fewer only while accepted payloads are not all taken (unit bench `parser_tb`) | ck10 |
| key load behind stalled traffic | subkey ahead of traffic | subkey at most 37 cycles after the load with both key sets held (unit bench `keystream_tb`) | ck10 |
| APB access at the end of the APB reset | done as answered or refused | done as answered (unit bench `apb_tb`) | ck10 |
| size | about 85,000 instances | 98,414 cells after synthesis (sign-off's bar: 127,500, 1.5 times the planned 85,000); 114,421 standard cells placed, 2,250 of them spares | sw10, ck10 |
| starting and final utilization | 63% | 63.6% (30,540 of 48,029 um2) on release 1.2's outline; final 66.9% | ck10 |
| outline and pins | release 1.2's | die 261.47 x 187.38 um (48,994 um2) from release 1.2's outline; the abstract's outline and all 491 pins match release 1.2's reference | sw10, cw7 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal wire on M8 or M9 | sw10, ck10 |
| insertion delay | at most 380 ps | 345.2 ps at SS to registers, 356.6 ps to the macro pins; skew 41.6 ps (the project's clock check) | ck10 |
| static IR at 1.25 times the load | 19 mV a rail | 5.2 mV VDD, 5.3 mV VSS (the project's IR maps on sw10's voltages; sign-off read 4.1 and 4.3 mV at 1.0 times) | ck10, sw10 |
| SLVT share | at most 32% | 19.9% of 114,421 cells | ck10 |
| scan | 16 chains, lengths within one flop | 16 chains of 1,251 to 1,252 flops, 150 spare flops among them, each chain's ends on the core clock; 20,563 bits shifted with 0 errors | ck10 |
| spare cells | at most 2% of the standard-cell area | 75 groups of 30 cells, 242.8 um2, 1.40% of 17,376.5 um2; none used | ck10 (`make check-spares`) |
| coverage and mutants | 90% of lines and branches; 85% of 30 and 70% of 20 | 99.86% of lines, 99.63% of branches; 30 of 30 and 19 of 20 (survivor 108, the output unit's `done_status` enable, proved equivalent by `make formal-report`) | sw10 |
| DRC and LVS | clean | 0 violations (258 rules on 103 of the die's 513 windows), LVS clean | sw10 |

The IR maps of both rails at 1.25 times the load (`make ir-maps`, written
by `scripts/ir_map.py` from sign-off run sw10's voltages, run ck10):

![VDD drop at 1.25 times the load](doc/ir_vdd.png)
![VSS bounce at 1.25 times the load](doc/ir_vss.png)

### Open in release 1.6

- The count of key-stream blocks beyond the open request keeps 24 bits.
  It drops by a request's whole block count when the request starts, so a
  narrower count needs a saturating form; none was built.
- The synthesized netlist has 98,414 cells against the 85,000 that the
  limits plan for the requirement's "about 85,000 instances" (16% over,
  inside sign-off's size bar of 127,500).
- The tag latency's worst case is 12 cycles, at the limit: a payload that
  ends in an odd word behind an AAD end that completes two words.
- The block-level case of the key load behind stalled requests (three
  requests held with `out_tready` low, then a load) ran on a copy of the
  bench, not as a run of the locked bench; the unit bench covers it.
- The header window's 64 is tested with well formed headers only; the
  port's limit for one-beat and longer headers follows the same logic but
  has no boundary case.
- An APB transfer whose access phase ends at the first edge at which the
  APB reset acts is answered OKAY while the reset clears its register; a
  bridge on the same `presetn` is in reset by then.
- The repair on the routed database stops on any negative slack, also one
  that `signoff/pending` would list, so such a miss ends the build before
  CI's layout check reads the list.
- The 37.6 mW of the macros' fixed power estimates (from the locked limits)
  are a large share of the block's power, and the memory views are typical
  only, so every figure on a macro is an estimate, with 10% on its delays
  and checks.
- The AES ring's round-key registers stay ungated (about 1.3 mW, run a3).
- The enables of the port skids' clock gates still have the least room; no
  rule of their own.
- The scan inputs' hold is timed in func as well, because the scan arcs
  carry no enable condition.
- Two unreachable branches (the combiner's line 203 and the output unit's
  line 458) and the scan bypass stay uncovered; mutant 108 (107 on the RTL
  of earlier releases) is proved equivalent by `make formal-report`, and
  sign-off still counts it a survivor.
- The path, check and ring-map targets are still remade by file date, and
  the kit's files are named by `FLOW_HOME` only, not hashed.
- CI took 59.0 minutes on this machine beside a sign-off run (run cw7),
  over its 30-minute aim: the bench took 729 s, the unit benches 509 s,
  the routed step 311 s and the hand-off views 769 s.
- The placed check's setup slack at SS is +4.4 ps on w12, thin for a check
  that fails below 0.
- The integration notes' port budget table and their comparison of the
  timing models with flat timing are still release 1.3's: `make
  handoff-budgets` and `handoff-arcs` were not run on w10, w11 or w12.

## Earlier releases

Each release is named by its release commit, which a clone of main holds
(the repository keeps no tags). It is rebuilt from a clean clone checked out
at that commit with `make signoff SIGNOFF_ARGS=--release`, and the README
at that commit gives its full table of targets. `runs/release.rst` records
each release run.

| release | commit | layouts | sign-off configurations | release run |
|---|---|---|---|---|
| 1.0 | 0983520 | h3 | `signoff/tunny_aead.toml` | sr2 |
| 1.1 | 66d7e1f | h3, and x2 by the functional ECO on it | `signoff/tunny_aead.toml` and `signoff/tunny_aead_eco.toml` | sr3 |
| 1.2 | 68c0e3a | lp3 | `signoff/tunny_aead.toml` | sr5 |
| 1.3 | 8dd8773 | u3 | `signoff/tunny_aead.toml` | sr7 |
| 1.4 | a803f54 | w7 | `signoff/tunny_aead.toml` | sr8 |
| 1.5 | a803f54 | w7, and mt9 by the metal-only stage on it | `signoff/tunny_aead.toml` and `signoff/tunny_aead_metal.toml` | sr8 |
| 1.6 | not made yet (candidate 353bdd4) | w12 | `signoff/tunny_aead.toml` | not run (candidate run sw10) |

Release 1.1's hand-off views come from `make handoff-eco` in its clone,
release 1.5's from `make handoff-metal`, and the others' from `make
handoff`. The scripts of the functional ECO (release 1.1) and of the
metal-only stage (release 1.5) stay in `eco/` with the metal-only stage's
configuration `signoff/tunny_aead_metal.toml`; they run in clones of
66d7e1f and a803f54, whose Makefile includes them, and are outside the build
and CI of later commits (`runs/functional_eco.rst`, `runs/spares.rst`).

## Sign-off and own checks

The machine's `signoff` command is the project's sign-off and is needed to
build and check it; only SIGNOFF PASS counts as signed off. Its
configuration `signoff/tunny_aead.toml` includes the locked limits, the bump
feed points (`signoff/tunny_aead.bumps.toml`, written by `make bumps`) and the
project's settings (`signoff/tunny_aead.common.toml`). It reads the design
description `build/source/design.json` (`make bench-source`), which names the
RTL in `rtl/` and copies of the top-level bench and model with the
completion flag's patch `tb/streamed_flag.patch` applied. The project's own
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
| worst setup and hold slack of `func` and `shift` at SS and FF, endpoints, macros, supplies, router violations and open nets against `signoff/pending` | `scripts/layout_slack.tcl`, `scripts/check_layout.tcl` | CI steps placed and routed |
| the combiner's GHASH digit queue never holds more than three digits, and every queue's pointers stay inside its entries (unbounded proofs) | `formal/digit_queue.sby`, `formal/queue_bound.sby` | `make formal` |
| the unit testbenches, the counters' own among them | `tests/unit/` | `make unit` |
| flops behind a clock gate | `scripts/gate_share.py` | `make gate-share` |
| the spare groups against their plan: masters, ties, open outputs, chain links, area and reach | `scripts/spare_report.py` | `make check-spares` |
| mutant 107 equivalent at the block's ports (unbounded proofs of the output unit and the orderer) | `formal/completion_report.sby` | `make formal-report` |
| the abstract's outline and every pin's place, layer and direction against release 1.2 | `scripts/pin_reference.py` | `make handoff` |

Each of them fails on its bad input in `make check-cases` or `make
formal-cases`. The layout checks time each mode at each corner in a session
of its own, the placed layout on placement estimates with ideal clocks and
the routed layout on its extraction as sign-off extracts it. A negative
slack fails the step unless `signoff/pending` lists its key, which names the
stage, check, mode and corner (such as `routed_hold_shift_FF`), and a listed
key whose slack is met fails as well. Only setup is judged on the placed
layout, because hold is repaired after the clock tree. The routed check
fails on a hold miss in `shift` at FF in `make layout-slack-case`, and the
routed repair stops on a missing extractor, an extractor that writes
nothing, an empty SPEF, a SPEF cut off part-way and a slack below 0 after its
last round in `make routed-repair-cases`. The generators of the hand-off
views, the activity run and the path records fail on theirs in `make
handoff-cases`, `make activity-cases` and `make check-paths-case`.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the `signoff` command, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and the step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: the bench in sign-off with mutants and coverage, the unit testbenches, the flow at full size through detailed routing and the routed repair to GDS, the early sign-off on the placed design, the floorplan and scan check, the bad-input cases and the proofs, the placed and routed layout checks of both modes at SS and FF with the bad-input cases of the layout check and the routed repair, equivalence of the routed netlist with the RTL, and the hand-off views |
| `make signoff` | every result from a clean checkout to GDS, the sign-off run, the project's own checks, the unit testbenches and the equivalence run; `SIGNOFF_ARGS=--release` applies the release bars |
| `make final` | synthesis, floorplan, placement with setup repair, clock tree, shift-mode repair, routing, the repair on the routed database and GDS in `build/flow` |
| `make handoff` | the hand-off views of the routed layout in `build/handoff`: GDS, LEF abstract, netlists with and without physical cells, SPEF and Liberty of SS, TT and FF, and a standalone SDC of each mode (`doc/integration.rst`), and the abstract's outline and pins checked against release 1.2 |
| `make pin-reference` | release 1.2's outline and pins in `handoff/tunny_aead.1.2.pins.toml`, from the abstract that `PIN_REFERENCE_LEF` names |
| `make handoff-repeat` | the hand-off views against those of another build, from another clone or folder (`HANDOFF_REPEAT_DIR`), file by file, where only the SPEF's date line and the times in the GDS may differ |
| `make activity` | a bench run on the routed netlist (the workload, or `ACTIVITY_RUN=throughput`, `mix`, `keyload` and the others), its SAIF and the power at TT by group and unit in `build/activity/RUN` |
| `make gate-share` | the share of flops behind a clock gate, by unit, in the synthesis and routed netlists |
| `make paths` | the ten worst setup paths of each mode at SS and hold paths at FF, for `runs/signed_off_paths.rst` and `runs/speed_grade.rst` |
| `make endpoint-classes` | every setup end of func at SS under `ENDPOINT_LIMIT` (default 0 ps) with its worst path, and the failing ones by unit and class of cause |
| `make ring-map` | the picture of the AES ring's units on the placed layout |
| `make check-spares`, `make spare-map` | the spare check and the picture of the groups |
| `make checks` | the project's own checks on the last layout and sign-off run |
| `make unit` | the unit testbenches in the simulator |
| `make bench-source` | the patched copies of the top-level bench and model, and their design description, in `build/source` |
| `make bench-sim` | the top-level bench runs in the four-state simulator (`BENCH_SELECT=test=latency` picks runs) |
| `make equivalence` | the routed netlist against the RTL |
| `make check-cases` | each own check on a bad input, expecting its failure |
| `make picture`, `make doc/layout.png` | the picture of the routed layout, and its reduced copy for this page |

The flow runs in about 12 minutes on eight threads from an empty folder (w12 in run cw7), and repeats exactly at that thread count; a complete sign-off run took 93 minutes for w12. `build/` is kept outside the checkout (a link to a cache
folder) and is never committed.

Each stage of the flow (synthesis, the import of its netlist, floorplan,
placement, clock tree with the shift-mode repair, routing with the routed
repair, and the final report with GDS) is remade when the content of its
input files or settings differs from that of its last build, and not for a
newer date. The hash of each stage's inputs at its last build is kept in
`build/flow/stamps`. The hand-off views are remade in the same way, with
their stamps in `build/handoff-work/stamps`. A stage that reads a layout of
another folder names that folder among its settings, so that the views of
another layout are remade even where its files are older. A stage that is
remade remakes every stage after it, and a changed hook script needs no
`make clean`. The thread count is not among the settings, and a layout built
at another count is kept. `make stamps-case` runs in CI and shows this on a
chain of three small stages and on the hand-off's rules with stand-in
scripts.

`make -n signoff` and `make -n ci` print their steps, the sub-make
included, and run none of them.

## Documents

- `doc/plan.rst`: the design specification, with floorplan, power grid and clocking
- `doc/interface.rst`: ports, registers and what they do
- `doc/design_review.rst`: the review of the plan, the findings after release, and what covers each case
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the runs and their records
- `runs/release.rst`: the release runs
- `runs/functional_eco.rst`: the ECO of release 1.1
- `runs/low_power.rst`: the low-power revision of release 1.2
- `runs/spares.rst`: the spare cells of release 1.4 and the metal-only revision 1.5
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools, their versions and the step each runs
