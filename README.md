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

The picture (`make doc/layout.png`) is the routed layout of run f1 (commit
28984ca), without the supply mesh: the SRAM band along the north edge, the
register files near the south-east corner, the logic and its wiring in the
south band.

## Status

The block is signed off: the complete run sf3 of `signoff run
signoff/tunny_aead.toml` on the routed layout and GDS of run f1 (commit
86720a1, layout from commit 28984ca) ended in SIGNOFF PASS, with 28 checks
passed and six not applicable: no frozen database, no antenna rules in the
kit, no rebuilt views, no hardened sub-blocks, no faults of the project's
own, and the record, which this run wrote to `runs/signoff.csv` rather than
compared. Both modes, `func` and `shift`, were
timed at SS, TT and FF with extracted parasitics. Static IR was fed at the
bump points of the plan with the workload run's activity. The RTL is frozen
at commit 0c0fd2a (doc/plan.rst, section RTL freeze).

`make signoff` on a clean clone of commit 38f2bf1 (run sf4) rebuilt the
flow to GDS and ran the complete sign-off again: SIGNOFF PASS, 29 passed,
the record among them (its 19 figures within 2% of `runs/signoff.csv`),
and every own check passed in 76 minutes in all: insertion delay 377.2 ps at
SS, SLVT 14.2%, final utilization 66.9%, every chain flushed, no unknown
control output, IR 13.5 and 16.3 mV at 1.25 times.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 690 ps | setup +18.0 ps at SS; hold +2.5 ps at FF; func and shift at SS, TT and FF | sf3 (86720a1) |
| size | about 85,000 instances | 96,559 cells after synthesis, 117,415 placed | sf3 |
| SRAM macros | 17 | 17 | sf3 |
| outline | 1.4:1 at 63% starting utilization | core 258.93 x 184.95 um (47,889 um2) at 63.1%, die 261.09 x 187.11 um (48,853 um2) | f1 (28984ca) |
| final utilization | | 66.9% of the core | f1 |
| layers | signals M1 to M7, power only on M8 and M9 | 0 signal nets on M8 or M9 | f1 |
| insertion delay | at most 380 ps | 377.2 ps at SS (an SRAM clock pin), 331.8 ps to registers; skew at all sinks 123.5 ps, at the registers 37.7 ps | f1 |
| SLVT share | at most 32% | 14.2% of 117,415 cells | f1 |
| scan | 16 chains, lengths within one flop | 16 chains of 1,212 to 1,213 flops, flushed in simulation | f1 |
| static IR drop | at most 19 mV at 1.25 times the power virus | VDD 13.5 mV, VSS 16.3 mV at 1.25 times (10.8 and 13.0 mV at 1.0 times) | sf3, maps from sp1 |
| power | | 162.8 mW on the workload at TT, 118.0 mW of it in the 17 SRAMs: 80.4 mW of their typical Liberty power and 37.6 mW of the specification's estimates added to it | sf3 |
| router violations | none | 0 | f1 |
| DRC and LVS | clean | DRC 0, LVS clean | sf3 |
| AES-128 encrypt rate | at least 990 beats per 1000 cycles | 1000 | sf3 |
| AES-128 decrypt rate | at least 990 beats per 1000 cycles | 996 | sf3 |
| AES-256 workload rate | at least 660 beats per 1000 cycles | 666 | sf3 |
| tag latency | at most 12 cycles | 11 | sf3 |
| coverage | 90% of lines and branches | lines 99.9%, branches 99.6% | sf3 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | sf3 |

Sign-off run sp1 (grid, placement, power, IR and slack on f1) gave the same
figures as sf3. Runs named s are
sign-off runs; r, d, e and f are flow runs, described in
`runs/index.rst` with their report excerpts. Utilization, insertion delay,
skew, SLVT share, chains and the IR maps come from the project's own scripts
(`make checks`) on f1 and the IR voltages of sp1, which sf3 repeated. The SRAM and
register-file timing and power come from typical-only views with the
specification's power estimates, so every figure that rests on them is an
estimate.

The outline follows from the scan netlist at the floorplan of run f1:
30,236 um2 of cells and macros at 63% asks for 47,994 um2 of core, which at
1.4:1 is 259.2 x 185.2 um, rounded down to whole rows and sites as 258.93 x
184.95 um. With a 1.08 um margin on every side the die is 261.09 x
187.11 um, 48,853 um2 (doc/plan.rst, section Floorplan).

The design is one flat level, so a flat-timing script across a hierarchy
has nothing to join and the project has none.

The IR maps of both rails at 1.25 times the load (`make ir-maps`, written
by `scripts/ir_map.py` from the voltages of run sp1):

![VDD drop at 1.25 times the load](doc/ir_vdd.png)
![VSS bounce at 1.25 times the load](doc/ir_vss.png)

Open items with their figures are listed in `signoff/pending`. The mutant
survivors and the coverage misses, with what was found about each, are in
`runs/index.rst`.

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

Each of them fails on its bad input in `make check-cases`.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the `signoff` command, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and the step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage in sign-off, the flow at full size through detailed routing to GDS, the early sign-off on the placed design, the floorplan and scan check, the bad-input cases, the placed and routed layout checks, and equivalence of the routed netlist with the RTL |
| `make signoff` | every result from a clean checkout to GDS, the complete sign-off run and the project's own checks |
| `make final` | synthesis, floorplan, placement, clock tree, shift-mode repair, routing and GDS in `build/flow` |
| `make checks` | the project's own checks on the last layout and sign-off run |
| `make unit` | the unit testbenches in the simulator |
| `make bench-sim` | the top-level bench runs in the four-state simulator |
| `make equivalence` | the routed netlist against the RTL |
| `make check-cases` | each own check on a bad input, expecting its failure |
| `make picture` | the picture of the routed layout |

The flow runs in about 3.5 minutes on eight threads and repeats exactly at
that thread count; a complete sign-off run takes about an hour, most of it
in DRC. `build/` is kept outside the checkout (a link to a cache folder)
and is never committed.

## Documents

- `doc/plan.rst`: the design specification, with floorplan, power grid and clocking
- `doc/interface.rst`: ports, registers and what they do
- `doc/design_review.rst`: the review of the plan and what covers each case
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the runs and their records
