Starting utilization of release 1.6
-----------------------------------

Layout w10 of release 1.6 started at 64.0% of the core (30,747 of 48,029
um2), just past the point that the floorplan and utilization checks allow
around the requirement's 63%. The outline is release 1.2's and stays, so the
netlist had to shrink. Most of its growth over release 1.5 was the keystream
queue, which went from 10 to 16 entries of 128 bits with the tag latency's
fix (section Defects of release 1.5). Sixteen filled the queue's 4-bit
pointers, but 11 was already the least that gave 1000 beats per 1000 cycles.

The queue now holds 2 x ``ROUND_UNITS`` + 2 blocks, 12 as built (commit
355e839). Runs kd1 to kd4 of the top-level bench, on the RTL of 355e839 with
the depth set to 11 to 14 entries, ran the rate, workload, latency and
key-load tests, and each depth gave the figures of 16 (sign-off run sw8):

=======  =============  =============  =============  ============  ========
entries  AES-128 enc.   decrypt        AES-256        tag latency   key load
=======  =============  =============  =============  ============  ========
10       900            984            \-             \-            \-
11       1000           996            666            12            pass
12       1000           996            666            12            pass
13       1000           996            666            12            pass
14       1000           996            666            12            pass
16       1000           996            666            12            pass
=======  =============  =============  =============  ============  ========

The row of 10 comes from the work on the tag latency (section Defects of
release 1.5), where only the rate test ran. The rest of the bench (random, faults, held, mix, vectors, resets,
APB and saturation runs), the keystream and realigner unit benches at seeds
1 and 2, and the queue proofs at 12 entries passed on the new RTL. Synthesis
again prints SV-276 for the read of a 12-entry queue by a 4-bit pointer,
which the queue proofs cover (design specification, section Synthesis
warnings).

The floorplan and utilization checks now read ``signoff/pending``, as the
layout checks do, and fail both on a miss that the list does not name and
on a listed ``starting_utilization`` that is met (commit c5d497b). The
project's own list ``tests/pending`` is gone. ``make check-cases`` shows all
four failures on the bad floorplan.

Layout w11 (flow inputs of 355e839, DEF md5 860f2e1f) is a new run from
synthesis in a clean clone, at eight threads in 12 minutes from an empty
build folder to GDS. It routed with 0 router violations, and the routed
repair read::

    eco: round 1  mode   corner  setup WNS  setup TNS worst hold  hold < 10
    eco: round 1  func   slow        18.5        0.0       18.6          0
    eco: round 1  func   fast       131.5        0.0       12.5          0
    eco: round 1  shift  slow      2186.6        0.0       18.6          0
    eco: round 1  shift  fast      2597.5        0.0       12.4          0

==============================  ==========  ==========
figure                          w10         w11
==============================  ==========  ==========
synthesized cells (estimate)    99,316      98,431
registers                       20,393      19,879
area at the floorplan (um2)     30,747      30,540
starting utilization            64.0%       63.6%
cell area at GDS (um2)          17,225      16,926
final utilization               67.2%       66.5%
setup at SS, sign-off (ps)      +9.1        +20.4
hold at FF, sign-off (ps)       +11.1       +12.0
power at TT (mW)                87.67       87.31
insertion delay at SS (ps)      344.1       371.2
==============================  ==========  ==========

The synthesized cells are synthesis' estimate in its log. Sign-off counted
99,299 on w10 and 98,414 on w11.

The same clone, fast-forwarded to b6efb98 (checks and documents only, so no
stage was remade), ran ``make signoff SIGNOFF_ARGS=--record`` as run sw9::

    SIGNOFF PASS tunny_aead: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_enc128_beats_per_kcycle=1000 bench_dec128_beats_per_kcycle=996 bench_enc256_beats_per_kcycle=666
      bench_tag_latency_cycles=12 synth_cells=98414 cell_area_um2=16926 power_mw=87.311 setup_slack_ns=0.020442
      hold_slack_ns=0.012035 cell_power_mw=42.2

The worst setup end at SS in func is ``cpl_ready`` into the completion
skid (+20.4 ps), and the worst hold is +12.0 ps at FF in shift, from an APB
key word into the session table's load key. The mutants check again left
survivor 108, which ``make formal-report`` proves equivalent. The own checks
of the same call (run ck9) printed::

    check_floorplan: pass
    starting utilization 63.6% (30540 of 48029 um2), target 63%
    final utilization 66.5% (31954 of 48029 um2)
    slvt share 16.4% of 112639 standard cells (SL 18491, L 37750, R 56398), limit 32%, pass
    SS     func   clk    registers    19585     277.4     371.2      51.0  380
    scan_tb: 20563 bits checked, 0 errors
    xcheck_tb: 200 cycles watched after reset, 0 unknown samples
    ir VDD: worst drop 4.9 mV at 1.25x (63.7, 64.0 um), limit 19 mV, pass
    ir VSS: worst drop 5.3 mV at 1.25x (63.9, 63.7 um), limit 19 mV, pass
    spares: PASS

The call ran 24 of 24 unit runs and proved w11's routed netlist equal to the
RTL, and ended after 100 minutes. The hand-off views of w11 (run v12) match
release 1.2's outline and all 491 pins.

A release-bar run on w11, sr9 (``make signoff SIGNOFF_ARGS=--release`` on a
clean clone of 990665b, which rebuilt w11 with the same DEF), ended in
SIGNOFF PASS with 29 checks passed, the record's 20 figures among them. Its
own checks were stopped once w11 had been replaced.

CI run cw6 on the same commit failed at the placed layout check::

    FAIL func SS worst setup -6.1 ps, 4 ends below 0, and signoff/pending has no row placed_setup_func_SS

The worst end is an AES ring unit's state register (``g_unit[0].state_q[39]``,
from ``g_unit[4]``), and the other three are GHASH results at -1.0 ps behind a
``factor`` register with 17 loads. The setup repair at placement had started
from 1,529 failing ends (w10: 420), stalled at -22.5 ps in its own view and
ended at -12.1 ps, and detailed placement left -6.1 ps. Placement run pl1
(990665b without ``-skip_last_gasp``) ended at the same -12.1 ps. Aiming
past zero with ``-setup_margin`` did not, in layout wa (990665b with a
margin of 10 ps) and w12:

=============  ============  ============  =============  ===========
setup margin   repair's end  placed check  routed setup   routed hold
=============  ============  ============  =============  ===========
0 (w11)        -12.1         -6.1          +18.5          +12.4
10 (wa)        -4.4          +1.9          +13.7          +10.2
20 (w12)       -5.5          +4.4          +14.1          +11.4
=============  ============  ============  =============  ===========

The routed figures are the routed repair's over both corners and modes, and
the placed check is CI's on w11 (cw6) and w12 (cw7) and the same script on
wa.
From commit 353bdd4 the repair aims 20 ps past zero. Layout w12 (flow inputs
of 353bdd4, DEF md5 a1546d90) keeps w11's netlist and floorplan, so its
starting utilization is also 63.6%.

The same clone ran ``make signoff SIGNOFF_ARGS=--record`` on w12 as run
sw10::

    SIGNOFF PASS tunny_aead: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_enc128_beats_per_kcycle=1000 bench_dec128_beats_per_kcycle=996 bench_enc256_beats_per_kcycle=666
      bench_tag_latency_cycles=12 synth_cells=98414 cell_area_um2=17096 power_mw=87.629 setup_slack_ns=0.01407
      hold_slack_ns=0.010807 cell_power_mw=42.515

The worst setup end at SS is a GHASH result register behind ``operand_h``
(+14.1 ps), and the worst hold is +10.8 ps at FF in both modes, the session
table's subkey register into its SRAM. Survivor 108 is again the only
mutant left. The own checks of the same call (run ck10) printed::

    check_floorplan: pass
    starting utilization 63.6% (30540 of 48029 um2), target 63%
    final utilization 66.9% (32124 of 48029 um2)
    slvt share 19.9% of 114421 standard cells (SL 22725, L 34710, R 56986), limit 32%, pass
    SS     func   clk    registers    19585     262.8     345.2      41.6  380
    SS     func   clk    srams           20     290.6     356.6      22.2  380
    scan_tb: 20563 bits checked, 0 errors
    xcheck_tb: 200 cycles watched after reset, 0 unknown samples
    ir VDD: worst drop 5.2 mV at 1.25x (74.2, 53.7 um), limit 19 mV, pass
    ir VSS: worst drop 5.3 mV at 1.25x (74.2, 53.5 um), limit 19 mV, pass
    spares: PASS

CI run cw7 on 353bdd4 passed 11 of 11 and rebuilt w12 byte for byte
(section Continuous integration).

The columns come from runs sw8, ck8 and cw5 (w10, 5cf6055), sw9, ck9 and
cw6 (w11, 355e839 and 990665b) and sw10, ck10 and cw7 (w12, 353bdd4).

==============================  ==========  ==========  ==========
figure                          w10         w11         w12
==============================  ==========  ==========  ==========
starting utilization            64.0%       63.6%       63.6%
final utilization               67.2%       66.5%       66.9%
cell area at GDS (um2)          17,225      16,926      17,096
placed setup at SS, CI (ps)     +19.6       -6.1        +4.4
setup at SS, sign-off (ps)      +9.1        +20.4       +14.1
hold at FF, sign-off (ps)       +11.1       +12.0       +10.8
power at TT (mW)                87.67       87.31       87.63
insertion delay at SS (ps)      344.1       371.2       356.6
SLVT share                      18.3%       16.4%       19.9%
==============================  ==========  ==========  ==========

Not run or open
~~~~~~~~~~~~~~~

- w11's insertion delay at SS was 371.2 ps, 8.8 ps inside the limit, and
  w12's is 356.6 ps to the SRAMs. The cause of the spread was not traced.
- The placed check reads +4.4 ps on w12, little room for a check that fails
  below 0.
- No release run was made on w12. The release-bar run sr9 was on w11.
- The count of blocks beyond the open request keeps 24 bits. It drops by a
  request's whole block count when the request starts, so it cannot be cut
  to the 5 bits of the queue's depth without a saturating form.
- Only the throughput, workload, latency and key-load tests ran at 11, 13
  and 14 entries.
