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

The picture (`make doc/layout.png`) is the placed layout of run p1 (commit
747336c): the SRAM band
along the north edge, the register files in the south-east corner, the
AES round units as the clusters in the west half of the logic band.

## Status

The design is not signed off. The RTL and the testbench are complete at full
size and the flow runs through placement. Clock tree, routing, GDS and the
complete sign-off run have not been done yet.

| target | required | measured | run (commit) |
|---|---|---|---|
| clock at SS | 690 ps | placed setup WNS -38.3 ps, TNS -1,440 ps (ideal clocks) | p1 (747336c) |
| size | about 85,000 instances | 95,061 cells after synthesis, 102,306 standard cells placed | s1, p1 (9f08eb0) |
| SRAM macros | 17 | 17 | p1 |
| outline | 1.4:1 at 63% starting utilization | 255.53 x 182.52 um core, 63.0% | p1 |
| SLVT share | at most 32% | 8.9% | p1 |
| scan | 16 balanced chains | 16 chains of 1,088 to 1,089 flops | p1 |
| insertion delay | at most 380 ps | not measured (no clock tree yet) | |
| static IR drop | at most 19 mV at 1.25 times the power virus | not measured | |
| AES-128 encrypt rate | at least 990 beats per 1000 cycles | see `tb/pending` | |
| AES-128 decrypt rate | at least 990 beats per 1000 cycles | see `tb/pending` | |
| AES-256 workload rate | at least 660 beats per 1000 cycles | see `tb/pending` | |
| tag latency | at most 12 cycles | see `tb/pending` | |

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
