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
355e839). The top-level bench ran the rate, workload, latency and key-load
tests at 11 to 14 entries, and each depth gave the figures of 16:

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

Not run or open
~~~~~~~~~~~~~~~

- The insertion delay at SS grew by 27.1 ps to 371.2 ps, 8.8 ps inside the
  limit. Its cause was not traced.
- The count of blocks beyond the open request keeps 24 bits. It drops by a
  request's whole block count when the request starts, so it cannot be cut
  to the 5 bits of the queue's depth without a saturating form.
- Only the throughput, workload, latency and key-load tests ran at 11, 13
  and 14 entries.
