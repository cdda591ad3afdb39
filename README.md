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

![placed layout](doc/layout.png)

The picture (`make doc/layout.png`) is the placed layout of run p2 (commit
3e4c271): the SRAM band along the north edge, the register files in the
south-east corner, the AES round units as the clusters in the west half of
the logic band.

## Status

The design is not signed off. The RTL and the testbench are complete at full
size, the bench passes with every goal met, and the flow runs through
placement with scan stitched. Clock tree, routing, GDS and the complete
sign-off run have not been done yet, so timing, power, IR drop, DRC and LVS
are not signed off.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 690 ps | placed setup WNS -25.4 ps, TNS -208 ps (ideal clocks, before timing repair) | p2 (3e4c271) |
| size | about 85,000 instances | 96,576 cells after synthesis, 103,305 standard cells placed | p2 |
| SRAM macros | 17 | 17 | p2 |
| outline | 1.4:1 at 63% starting utilization | 258.93 x 184.95 um core, 63.1% | p2 |
| SLVT share | at most 32% | 7.1% | p2 |
| scan | 16 balanced chains | 16 chains of 1,212 to 1,213 flops | p2 |
| equivalence | placed netlist equal to the RTL | proved (scan held off) | p2 |
| AES-128 encrypt rate | at least 990 beats per 1000 cycles | 1000 | b3 (3e4c271) |
| AES-128 decrypt rate | at least 990 beats per 1000 cycles | 996 | b3 |
| AES-256 workload rate | at least 660 beats per 1000 cycles | 666 | b3 |
| tag latency | at most 12 cycles | 11 | b3 |
| insertion delay | at most 380 ps | 372.3 ps at SS (an SRAM clock pin), 350.6 ps to registers, first tree trial with estimated parasitics; its timing is not closed | c1 (3e4c271) |
| static IR drop | at most 19 mV at 1.25 times the power virus | not measured | |

Bench figures come from `signoff run --only design,bench` (run b3); the
mutant check passed on run m3 (28 of 30, 17 of 20) with five survivors,
listed with what was found about each in `runs/index.rst`. CI (`make ci`)
passed all seven steps on clean clones of commits bfc3d0c and 1677477. The same twelve bench runs also pass in the four-state
simulator (`make bench-sim`), and the unit benches pass (`make unit`).

Open items with their figures are listed in `signoff/pending` and
`tb/pending`. The run records are in `runs/`.

## Building

The project needs the ASAP7 platform of OpenROAD-flow-scripts (`FLOW_HOME`),
the sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, which also gives their
versions and the step each runs.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the design and bench, the flow at full size as far as it goes, the early sign-off on the placed design, the floorplan and scan check, and equivalence of the last netlist with the RTL |
| `make place` | synthesis, floorplan and placement in `build/flow` |
| `make checks` | the project's own checks on the last layout |
| `make unit` | the unit testbenches in the simulator |
| `make bench-sim` | the top-level bench runs in the four-state simulator |
| `make equivalence` | the last netlist of the flow against the RTL |
| `make check-cases` | each own check on a bad input, expecting its failure |
| `make picture` | the layout picture of the placed design |

`build/` is kept outside the checkout (a link to a cache folder) and is
never committed.

## Documents

- `doc/plan.rst`: the design specification, with floorplan and clocking
- `doc/interface.rst`: ports, registers and what they do
- `doc/design_review.rst`: the review of the plan and what covers each case
- `doc/integration.rst`: notes for chip integration
- `runs/index.rst`: the runs and their records
