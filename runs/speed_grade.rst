Speed grade 1.5625 GHz
----------------------

Release 1.3 runs release 1.2's function at 640 ps at SS, on its outline and
pins (Tunny-AEAD design specification, section Speed grade 1.5625 GHz).
The core period is the variable ``core_period`` of the ``func`` constraints,
and every stage from synthesis on times against it.

Starting point
~~~~~~~~~~~~~~

Run q3 timed release 1.2's routed layout lp3, rebuilt byte for byte from
68c0e3a's flow inputs (DEF md5 dd62356e), at 640 ps with ``make paths`` and
``make endpoint-classes`` (scripts of commit 7c5c548; the classes sorted
again with the classifier of 262677f): four sessions of one mode and one corner each,
parasitics extracted from the DEF as sign-off extracts them. Worst slack in
ps, against lp3 at 690 ps (sign-off run sr5):

======  ======  =====  ==========  ==========  =================================================
mode    corner  check  lp3 at 690  lp3 at 640  endpoint at 640
======  ======  =====  ==========  ==========  =================================================
func    SS      setup  +26.8       -23.2       ``u_combiner.g_digit[0].value[32]``
func    FF      hold   +10.2       +10.2       ``u_release.bank[3].u_sram.u_macro/wd_in[38]``
shift   FF      hold   +10.1       +10.1       ``u_orderer.g_counter[2].binary[5]``, scan input
shift   SS      setup  \-          +2187.9     ``u_apb.g_key[7].key_word[8]``
======  ======  =====  ==========  ==========  =================================================

Setup in ``func`` at SS failed on 955 endpoints. Their classes by unit are
in the specification's table (section Speed grade 1.5625 GHz, Starting
point): 671 in the class clock skew and derate, 210 launch flop, 59 logic
depth, 7 macro pin, 5 clock gate enable and 3 port budget, none wire. The
worst path runs from the key-stream queue's read pointer into the combiner,
with 42.1 ps of negative skew::

   1  slack -23.2  u_keystream -> u_combiner
      start   u_keystream.u_ks_queue.read_pointer[1]$_DFFE_PP_
      end     u_combiner.g_digit[0].value[32]$_DFF_P_/D
      clock   launch 331.2  capture 276.1  crpr 13.0  skew -42.1
      capture register: worst setup from it 394.2 to u_ghash.factor[7][39]$_DFF_P_/D

The table of all failing ends took 4 minutes on four threads
(``build/paths/func.SS.ends.tsv`` and ``func.SS.classes.txt``).

Layouts at 640 ps
~~~~~~~~~~~~~~~~~

Each layout below is the flow from synthesis on at 8 threads. Slack is the
routed repair's reading on sign-off's extraction (stage log ``5_4_eco``),
before its rounds, in ps; cells are the routed block's standard cells
without fill, taps and decaps.

======  =======  ==============================================  =====  =====  =======  =======  =====
layout  commit   change                                          setup  hold   cells    hold     SLVT
                                                                 SS     FF              buffers
======  =======  ==============================================  =====  =====  =======  =======  =====
lp3     68c0e3a  release 1.2, at 690 ps                          +26.7  +3.3   123,245  18,112   9.7%
u1      e9affd1  period 640 ps from synthesis on                 +12.4  +1.8   118,425  13,127   16.3%
u2      \-       u1 with the chains reordered after the tree,    +14.3  +9.4   110,099  4,264    15.0%
                 and the memories' checks derated by 10%
u3      b1c605a  u2 with every signal pin at release 1.2's       +15.5  +8.1   109,931  4,184    16.2%
                 place
======  =======  ==============================================  =====  =====  =======  =======  =====

Layout u1 changed nothing but the period. Synthesis mapped 96,905 cells
against lp3's 97,480, and the repairs upsized the failing paths and swapped
them to SLVT (16.3% of the cells against 9.7%). Sign-off's slack, electrical
and clock checks passed on it (run su1): setup +12.4 ps at SS, hold +9.8 ps
at FF in both modes, mean register arrival 284.3 ps at SS, skew 41.0 ps. The worst end was the enable of the spare gate of
the completion skid, from ``cpl_ready``. The routed repair inserted 2 hold
buffers.

Layout u2 added the scan reorder after the tree (``flow/scan_reorder.tcl``)
and the 10% derate on the memories' setup and hold checks. On lp3's
placement at 690 ps, runs n1 (lp3 rebuilt from its placement, the scripts of
68c0e3a) and n2 (the same with the reorder, the scripts of commit 37c97b8,
cherry-picked as cf036c5) show that the reorder took the links between flops on different
clock nets from 13,641 to 1,816, of which 766 split above the leaves
(12,392 before), the hold buffers of the tree's repair from 14,341 to 3,304,
of the shift repair from 705 to 376 and of the repair after global routing
from 3,058 to 1,216, and the chains' wire from 81.4 to 69.5 mm, with each
chain's flops, ends and length (1,208 or 1,209) kept. Setup at SS on that
placement went from +26.7 to +19.2 ps by the stage's reading (sign-off
+26.8 ps in sr5 on lp3, +23.2 ps in run sn1, ``--only slack,electrical`` on
n2), on functional paths of the AES ring that carry no scan
load; no neutral change was run to tell that from noise.

Layout u2 failed the hand-off's pin check: the pin placer had put 165 of
the 489 signal pins elsewhere than in release 1.2, by up to 6.5 um along
their edges, because it places pins by the netlist's connections, and the
netlist of the new period differs. The abstract's outline and every other
pin matched::

   pin_reference: build/handoff/tunny_aead.lef differs from release 1.2, 165 differences:
   pin_reference: pin ack_id[10] moved by 0 -6.528 um (M4 261.384 59.712 261.468 59.736 against M4 261.384 66.24 261.468 66.264 in release 1.2)

Release 1.2 had moved seven pins against release 1.1 in the same way
(``hdr_ready``, ``hdr_valid``, ``hdr_last``, ``out_tdata``, ``clk``,
``scan_in`` and ``scan_out``). From layout u3 on, ``flow/pins.tcl`` places
every signal pin from the committed reference of release 1.2 before the pin
placer runs, which then has none left to place, and stops unless it finds all
489. A test session on u2's placement wrote the 489 places of lp3's pin
script exactly. Setup at SS came out 1.2 ps better on u3 than on u2.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

Run v7 (``make -j2 handoff handoff-latency handoff-budgets handoff-arcs`` on
u3, four threads each, the scripts of commit e87e9a2) built the views of release 1.3 in 9.5 minutes beside
the sign-off run sr6. The abstract matched release 1.2's reference::

   pin_reference: build/handoff/tunny_aead.lef matches release 1.2: outline 261.468 x 187.38 um, 491 pins, 592 shapes

The netlist holds 109,948 instances, the physical netlist 244,591 cells
(134,643 of them with supply pins only), and each SPEF 148.5 pF of wire
capacitance on 111,651 nets, against 141.6 pF on 124,968 nets on lp3. With
the hand-off parasitics and the 5% derate the registers' clock arrives at
265.1 to 350.3 ps at SS, 29.7 ps under the cap, and the 20 macro pins at
271.4 to 344.6 ps. The mean arrival that the port budgets count from is
309.3 ps at SS (304.1 ps on lp3). The model's setup and hold arcs equal flat
timing to 0.1 ps, and its clock-to-output arcs, with the tile's 5% cell
derate on the instance, come within 0.4 ps (25.8 ps without it). The
integration notes give the tables.

Signed-off paths at 640 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run q4 (``make paths`` on u3, with ten paths of each kind in both modes,
the scripts of commit 8dd8773)
read the ten worst setup paths of each mode at SS and the ten worst hold
paths of each mode at FF, one corner loaded in each session, as run q2 read
release 1.0's. Launch and capture are the clock arrivals at the two
registers, and skew is capture less launch plus the clock reconvergence
credit, in ps. The full paths are in ``build/paths/MODE.CORNER.setup.rpt``
and ``.hold.rpt``. Names are given below their unit.

Setup in func at SS
~~~~~~~~~~~~~~~~~~~

===  =====  ==========================  ===========================================================  ======  =======  =====
no.  slack  unit                        start and end                                                launch  capture  skew
===  =====  ==========================  ===========================================================  ======  =======  =====
1    15.4   port to ``u_parser``        ``hdr_data[104]`` to ``u_header_skid.out_held[104]``         332.1   298.2    -33.9
2    18.6   ``u_parser``                ``u_payload_skid.out_held[64]`` to ``u_realign.remain[16]``  332.2   287.4    -44.8
3    20.7   ``u_ghash``                 ``operand_h[3][84]`` to ``factor[3][19]``                    329.8   285.7    -8.5
4    20.9   ring unit 1 to ring unit 2  ``state_q[12]`` to ``state_q[73]``                           331.2   300.4    -22.5
5    21.0   ``u_ghash``                 ``operand_h[3][84]`` to ``factor[1][19]``                    329.8   285.9    -8.3
6    21.2   ``u_parser``                ``u_payload_skid.out_held[65]`` to ``u_realign.finished``    332.1   274.4    -57.7
7    21.5   ``u_ghash``                 ``operand_h[3][84]`` to ``factor[2][19]``                    329.8   285.8    -8.4
8    21.7   ``u_tag`` to ``u_output``   ``res_words[6]`` to ``bytes_done[15]``                       329.9   287.6    -42.3
9    22.3   ring unit 1 to ring unit 2  ``state_q[0]`` to ``state_q[116]``                           329.4   299.6    -21.5
10   22.4   ``u_ghash``                 ``operand_h[3][84]`` to ``factor[0][19]``                    329.8   285.3    -8.9
===  =====  ==========================  ===========================================================  ======  =======  =====

Hold in func at FF
~~~~~~~~~~~~~~~~~~

===  =====  ===============================  =====================================================================================================================  ======  =======  ====
no.  slack  unit                             start and end                                                                                                          launch  capture  skew
===  =====  ===============================  =====================================================================================================================  ======  =======  ====
1    11.3   ``u_keystream``                  ``u_key_expand.g_set[1].g_round[6].round_key[89]`` to ``u_key_expand.g_set[1].g_round[12].round_key[67]``, scan input  165.9   197.0    15.8
2    11.7   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[8]`` to ``bank[3].u_sram.u_macro/wd_in[8]``                                                  160.9   181.1    11.7
3    12.2   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[41]`` to ``bank[7].u_sram.u_macro/wd_in[41]``                                                160.9   194.6    33.7
4    13.1   ``u_keystream``                  ``u_ks_queue.g_entry[7].data_q[5]`` to ``u_ks_queue.g_entry[5].data_q[69]``, scan input                                159.7   183.1    10.4
5    13.1   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[39]`` to ``bank[7].u_sram.u_macro/wd_in[39]``                                                161.1   194.6    33.5
6    13.2   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[48]`` to ``bank[7].u_sram.u_macro/wd_in[48]``                                                161.3   194.6    33.3
7    13.2   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[8]`` to ``bank[5].u_sram.u_macro/wd_in[8]``                                                  160.9   182.4    13.0
8    13.6   port to ``u_parser``             ``hdr_data[20]`` to ``u_header_skid.spare_data[20]``                                                                   167.0   200.8    33.8
9    13.7   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[28]`` to ``bank[7].u_sram.u_macro/wd_in[28]``                                                161.6   194.6    33.0
10   13.7   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[24]`` to ``bank[6].u_sram.u_macro/wd_in[24]``                                                160.9   194.0    33.1
===  =====  ===============================  =====================================================================================================================  ======  =======  ====

Setup in shift at SS
~~~~~~~~~~~~~~~~~~~~

===  ======  =================  ======================================  ======  =======  =====
no.  slack   unit               start and end                           launch  capture  skew
===  ======  =================  ======================================  ======  =======  =====
1    2277.2  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[7]``   332.4   289.2    -43.2
2    2278.8  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[5]``   332.4   289.4    -43.0
3    2281.6  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[3]``   332.4   289.1    -43.3
4    2288.5  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[15]``  332.4   289.6    -42.8
5    2290.7  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[11]``  332.4   289.5    -42.9
6    2291.8  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[9]``   332.4   289.4    -43.0
7    2292.2  port to ``u_apb``  ``apb_paddr[8]`` to ``apb_prdata[13]``  332.4   289.6    -42.8
8    2303.7  port to ``u_apb``  ``apb_paddr[8]`` to ``key_write[2]``    332.4   277.7    -54.7
9    2305.4  port to ``u_apb``  ``apb_paddr[8]`` to ``key_write[4]``    332.4   277.6    -54.8
10   2305.7  port to ``u_apb``  ``apb_paddr[8]`` to ``key_write[6]``    332.4   277.6    -54.8
===  ======  =================  ======================================  ======  =======  =====

Hold in shift at FF
~~~~~~~~~~~~~~~~~~~

===  =====  ===============================  =====================================================================================================================  ======  =======  ====
no.  slack  unit                             start and end                                                                                                          launch  capture  skew
===  =====  ===============================  =====================================================================================================================  ======  =======  ====
1    11.0   ``u_apb`` to ``u_session``       ``g_key[3].key_word[28]`` to ``load_key[156]``                                                                         174.1   204.7    30.6
2    11.1   ``u_apb`` to ``u_session``       ``g_key[3].key_word[8]`` to ``load_key[136]``                                                                          173.7   204.1    30.4
3    11.3   ``u_apb`` to ``u_session``       ``g_key[3].key_word[20]`` to ``load_key[148]``                                                                         174.3   204.6    30.3
4    11.3   ``u_keystream``                  ``u_key_expand.g_set[1].g_round[6].round_key[89]`` to ``u_key_expand.g_set[1].g_round[12].round_key[67]``, scan input  165.9   197.0    15.8
5    11.5   port to ``u_apb``                ``apb_pwdata[5]`` to ``g_key[4].key_word[5]``                                                                          166.8   204.6    37.8
6    11.6   ``u_apb`` to ``u_session``       ``g_key[6].key_word[15]`` to ``load_key[47]``                                                                          176.8   204.6    27.8
7    11.7   ``u_apb`` to ``u_session``       ``g_key[0].key_word[16]`` to ``load_key[240]``                                                                         174.0   203.3    29.3
8    11.7   ``u_combiner`` to ``u_release``  ``u_release_skid.out_held[8]`` to ``bank[3].u_sram.u_macro/wd_in[8]``                                                  160.9   181.1    11.7
9    11.9   ``u_apb`` to ``u_session``       ``g_key[0].key_word[7]`` to ``load_key[231]``                                                                          173.5   203.9    30.4
10   12.2   ``u_apb`` to ``u_session``       ``g_key[4].key_word[27]`` to ``load_key[123]``                                                                         177.0   201.8    24.8
===  =====  ===============================  =====================================================================================================================  ======  =======  ====

The worst setup end at SS is a port path, ``hdr_data[104]`` into the header
skid, whose capture register is clocked 11 ps ahead of the mean arrival that
the 280 ps budget counts from. Only two ends have less than 20 ps, both in
the parser, by the endpoint table of ``make endpoint-classes`` with
``ENDPOINT_LIMIT=20`` on u3 (run q4); its class table was not written,
since no end fails. The
worst hold ends at FF are scan links, the combiner's writes into the release
banks, whose hold check now carries the memories' 10%, and in ``shift`` the
APB key words into the session unit's load register, which cross from the
``pclk`` tree to the ``clk`` tree in ``shift`` through the clock multiplexer.
All sit at the routed repair's 10 ps margin or above. Sign-off's run sr6
gives the same worst slacks to 0.1 ps.

Power
~~~~~

Run a6 (``make activity`` for the four bench runs on u3, the scripts of
commit e87e9a2) against run a5 on lp3 at 690 ps, in mW at TT, the macros with the
specification's 37.6 mW of estimates:

==========  =========  ======  =====  =========  ======  =====  =============
run         lp3 total  cells   ratio  u3 total   cells   ratio  cells u3/lp3
==========  =========  ======  =====  =========  ======  =====  =============
workload    83.6       38.8    1.00   87.6       42.5    1.00   1.09
throughput  97.0       \-      1.16   102.6      54.8    1.17   \-
mix         75.8       \-      0.91   79.3       34.9    0.91   \-
keyload     65.1       \-      0.78   67.1       22.2    0.77   \-
==========  =========  ======  =====  =========  ======  =====  =============

The standard cells of the workload draw 9% more than on lp3, about the
ratio of the clocks (1.078) and a little for the repair's larger and faster
cells. The macros' power follows their accesses, which are the same in
every cycle as on lp3. The throughput run stays the highest, at 1.17 times
the workload, within the 1.25 times that the IR check covers, so no row is
needed in ``signoff/pending``. Sign-off's own power run (sr6) reads 86.8 mW
and 41.6 mW in the standard cells, against the goals of 105 and 44.7 mW.

Clock arrival and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~

The project's clock check on sr6 (flow parasitics, 5% derate) reads the
registers at 267.2 to 351.4 ps at SS and the 20 macro pins at 273.5 to
346.3 ps, under the 380 ps cap, against 340.3 and 339.6 ps at the latest
on lp3. At FF the registers arrive at 153.2 to 206.1 ps and the macro pins
at 159.6 to 202.2 ps. Sign-off's IR check read 9.4 mV at the power virus's
load (limit 15.2 mV), and the project's maps give 11.7 mV on VDD and 6.9 mV
on VSS at 1.25 times (limit 19 mV), against 6.4 and 4.7 mV on lp3. The worst
points are leaf clock buffers in the south band (``doc/ir_vdd.png`` and
``doc/ir_vss.png``).

Against release 1.2
~~~~~~~~~~~~~~~~~~~

Release 1.2 on lp3 from its release run sr5 and from run sp5 (``signoff
run --only slack,clocks,power,size,placement`` in a clone of 68c0e3a on lp3,
for the figures that sr5's record did not hold), release 1.3 on u3 from the
candidate run sr6 (``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS, 28
passed, every own check and 22 of 22 unit testbench runs passed, 52.9
minutes beside runs v7, q4 and a6):

==================================  ======================  ======================
figure                              1.2 (lp3, 690 ps)       1.3 (u3, 640 ps)
==================================  ======================  ======================
setup in func at SS, TT, FF         +26.8, +124.2, +172.9   +15.4, +97.9, +136.8
setup in shift at SS, TT            +2187.9, +2445.2        +2277.2, +2510.4
hold in func at SS, TT, FF          +25.6, +20.5, +10.2     +30.7, +19.3, +11.3
hold in shift at TT, FF             +18.8, +10.1            +19.4, +11.0
mean register arrival at SS         304.3 ps                309.3 ps
skew at the registers (sign-off)    32.7 ps                 40.9 ps
insertion at SS, registers          340.3 ps                351.4 ps
insertion at SS, macro pins         339.6 ps                346.3 ps
SLVT share                          9.7%                    16.2%
cells by Vt (SLVT, LVT, RVT)        11,920, 48,955, 62,370  17,808, 37,956, 54,167
placed standard cells               123,245                 109,931
cells after synthesis               97,463                  96,769
standard-cell area                  17,459.3 um2            16,456.8 um2
utilization, start and final        63.0%, 67.6%            63.0%, 65.6%
hold buffers                        18,112                  4,184
power on the workload at TT         82.8 mW                 86.8 mW
clock, sequential, combinational    4.4, 9.1, 24.5 mW       4.9, 9.6, 27.2 mW
macros with the estimates           44.8 mW                 45.1 mW
leakage of the block                2.4 mW                  2.4 mW
IR at 1.25 times, VDD and VSS       6.4, 4.7 mV             11.7, 6.9 mV
DRC and LVS                         clean                   clean
==================================  ======================  ======================

Slacks are in ps. The insertion figures are the project's clock check on
the flow's parasitics, the skew and mean arrival sign-off's.

The hold buffers fell with the chain reorder, and the cells with them,
while the setup repair at the new period took SLVT from 9.7% to 16.2%,
and the combinational power grew by 11%, more than the clock's 8%. The
record of exceptions counts 686 excepted endpoints against 1,320 on lp3 with
the same ten exceptions; the cause was not looked into.
