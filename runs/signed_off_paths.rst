Signed-off paths
----------------

The partial sign-off run sh3 passed the slack checks of layout h3 (commit
896db4e) with setup +19.1 ps at SS and hold +7.8 ps in ``shift`` at FF.
This record names the paths behind those figures and the nearest ones to
them. Run q2 of ``make paths`` read them from the routed layout of h3 in
four timing sessions, ``func`` and ``shift`` at SS and FF, one corner loaded
in each. Every session extracts the parasitics afresh from the DEF with the
platform's extraction rules and via resistances, reads the mode's SDC with
the tree built (propagated clocks, port budgets from the mean register
arrival, the 5% derates, 21 ps of setup and 8 ps of hold uncertainty, the
SDC's drivers and loads) and times with on-chip variation. The SPEF of q2
equals the one that sh3 extracted, at SS and at FF, line for line after its
date.

Each session's worst slacks, against sign-off's report of sh3:

======  ======  =====  ==========  ============  ======================================================
mode    corner  check  q2          sh3           endpoint
======  ======  =====  ==========  ============  ======================================================
func    SS      setup  +19.1 ps    +19.128 ps    ``u_ghash.g_result[0].value[90]``
func    SS      hold   +28.9 ps    +28.881 ps    ``u_parser.u_header_skid.spare_data[92]``, scan input
func    FF      setup  +166.5 ps   +166.451 ps   ``u_orderer.u_cpl_skid`` output clock gate
func    FF      hold   +13.8 ps    +13.779 ps    ``u_output.result_tag[45]``, scan input
shift   SS      setup  +2205.3 ps  +2205.253 ps  ``u_apb.key_write[6]``
shift   SS      hold   +28.9 ps    +28.881 ps    ``u_parser.u_header_skid.spare_data[92]``, scan input
shift   FF      setup  +2585.1 ps  +2585.073 ps  ``u_keystream.set_len[1][1]``
shift   FF      hold   +7.8 ps     +7.801 ps     ``u_session.load_key[145]``, scan input
======  ======  =====  ==========  ============  ======================================================

Every figure equals sign-off's to within 0.05 ps, and every endpoint is
the one that sh3 names. The four sessions took 9.3 minutes,
two at a time on two threads each (``make -j2``). The path script's bad
case (``make check-paths-case``) ran in the same call and failed as it
should on the layout without wires. The earlier run of ``make paths``, on
layout f1, is called q1 here.

Against f1
~~~~~~~~~~

Layout h3 differs from f1 in the setup repair at placement, the GHASH
digit queue of three entries, the hold repair on the routed database and a
BUFx12 of its own on every SRAM clock pin. Worst slack in ps, f1 from
sign-off run sf4 (which q1 matched) and h3 from sh3:

======  ======  =====  ========  ========
mode    corner  check  f1        h3
======  ======  =====  ========  ========
func    SS      setup  +18.0     +19.1
func    SS      hold   +12.5     +28.9
func    FF      setup  +159.2    +166.5
func    FF      hold   +2.5      +13.8
shift   SS      setup  +2166.9   +2205.3
shift   SS      hold   +12.9     +28.9
shift   FF      setup  +2582.7   +2585.1
shift   FF      hold   +2.5      +7.8
======  ======  =====  ========  ========

The worst endpoints of f1 moved as follows in sh3's endpoint lists:

================================================================  ======  ======  ======
endpoint                                                          check   f1      h3
================================================================  ======  ======  ======
``u_keystream.u_ring.g_unit[2].state_q[97]``                      setup   +18.0   +40.4
``u_parser.u_realign.g_slot[1].data[41]``                         setup   +18.4   +50.2
``u_release.bank[1].u_sram.u_macro/wd_in[3]``                     hold    +2.5    +77.2
``u_parser.u_header_skid.spare_data[17]``, from ``hdr_data[17]``  hold    +5.9    +16.6
================================================================  ======  ======  ======

The worst setup at SS is now in GHASH, and the parser's worst is +34.5
ps. The write data of the combiner into release bank 1 are no longer the
worst hold path, because that bank's clock now arrives 69.8 ps earlier at
FF (record Memory clock arrival). The ten worst hold paths at FF are now
all scan links at 13.8 to 14.4 ps, which is the margin that the
routed-database repair sets (15 ps by the flow's extraction). That repair inserted 93
buffers in ``func`` and 5 in ``shift`` on h3, and found 87 endpoints under
its margin at FF before it ran::

    before   func   fast       167.1        0.0        6.6           87
    func round: 93 inserted, 2 resized, 0 moved, 0 removed
    after    func   fast       167.1        0.0       15.1            0
    after    shift  fast      2583.5        0.0       10.2            0

In the tables below, launch and capture are the clock arrivals at the two
registers, and skew is capture less launch plus the clock reconvergence
credit. A negative skew takes time from setup and gives it to hold. The
full paths are in ``build/paths-h3/MODE.CORNER.setup.rpt`` and
``.hold.rpt``, and ``.txt`` beside them gives these figures. Hold at FF
quoted for a setup endpoint, and setup at SS quoted for a hold endpoint,
come from sh3's endpoint lists.

Setup in func at SS
~~~~~~~~~~~~~~~~~~~

===  ======  =========================  ==================================================  ======  =======  =====
no.  slack   unit                       start and end                                       launch  capture  skew
===  ======  =========================  ==================================================  ======  =======  =====
1    19.1    ``u_ghash``                ``factor[2][44]`` to ``g_result[0].value[90]``      300.8   261.2    -32.3
2    19.7    ``u_ghash``                the same to ``g_result[1].value[90]``               300.8   261.4    -32.1
3    23.5    ``u_output`` to            ``drop_words[9]`` to ``fetch_pointer[10]``          290.4   253.3    -23.2
             ``u_release``
4    24.3    ``u_ghash``                ``factor[6][46]`` to ``factor[4][26]``              299.2   260.7    -11.3
5    24.3    ``u_ghash``                the same to ``factor[3][26]``                       299.2   260.7    -11.3
6    24.5    ``u_ghash``                the same to ``factor[5][26]``                       299.2   260.9    -11.1
7    24.9    ``u_ghash``                ``operand_h[1][60]`` to ``partial[90]``             302.0   261.4    -26.7
8    25.3    ring unit 2 to the ring    ``g_unit[2].state_q[96]`` to ``exit_state[69]``     303.1   259.0    -30.1
9    26.1    ``u_orderer``              ``ack_value[10]`` to ``acked[58]``                  300.3   255.6    -30.8
10   26.2    ``u_ghash``                ``factor[2][44]`` to ``y_second[26]``               300.8   262.3    -24.6
===  ======  =========================  ==================================================  ======  =======  =====

All ten see negative skew. The launch is read late and the capture early,
5% apart over about 300 ps of insertion, and the credit returns only the
trunk that both share (7.3 to 27.2 ps).

GHASH, paths 1, 2 and 10. ``factor[2][44]`` is an SDFHx2 in RVT that
drives 17 loads, and its 148.3 ps from clock to output is the largest stage
of the ten. It is clocked through three buffers after ``u_gate_factor``,
and ``g_result[0]`` through two after its gate::

        29   18.7   29.4   40.0  299.6 ^ clkbuf_leaf_4__021005_/Y (BUFx12_ASAP7_75t_L)
        17   12.2  100.1  148.3  449.1 v u_ghash.factor[2][44]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
                   101.4    6.6  455.7 v _126434_/B (OR2x2_ASAP7_75t_R)
        21   12.5   28.5   38.4  950.4 ^ clkbuf_leaf_0__020823_/Y (BUFx8_ASAP7_75t_L)
                          -35.6  901.8   library setup time
                                  19.1   slack (MET)

The GHASH feedback takes a digit every cycle and cannot be pipelined, so
the gain must come from the cells or the clock. A faster flop on this stage
gains most. As SDFHx2 in LVT, ``factor[2][44]``'s worst path reads +63.3
ps, and as SDFHx4 in LVT +103.7 ps, but both endpoints are then held at
+22.0 and +22.6 ps by ``operand_h[2][43]`` (SDFHx1 in RVT), which would
need the same swap. The capture registers have +189.9 and +191.3 ps onward
at SS, and their worst hold at FF is +39.3 ps into
``g_result[0].value[90]`` and +26.8 ps into ``g_result[1].value[90]`` (both
scan links), so up to about 15 ps of useful skew at the
``g_result_gate[*]`` gates fits. The other registers behind those gates
were not read.

GHASH, paths 4 to 6. ``factor[6][46]`` (SDFHx2 in LVT, 75.3 ps) drives 16
loads through ``rebuffer8191``, and the 13 gates that follow are the
digit multiply's XOR tree, none above 51.9 ps. Launch and capture sit
behind the same gate, so the skew is only -11 ps. The capture registers
keep only +56.2 to +83.4 ps onward, so useful skew has little room here.
The three paths pass the same gates and part only after the last of them
(``_172679_``, which drives 8 loads), so faster cells on the two largest
(``_163545_``, XOR2x2 in RVT at 51.9 ps, and ``_163419_``, XOR2x2 in SLVT
at 50.0 ps into 8.5 fF) would gain all three. With ``_163545_`` in LVT,
paths 4 and 6 read +39.7 and +39.9 ps.

GHASH, path 7. ``operand_h[1][60]`` is an SDFHx2 in RVT with 17 loads and
139.0 ps from clock to output, the same case as path 1. As SDFHx2 in LVT
its worst path reads +63.7 ps, and ``partial[90]`` is then held at +31.1 ps
by another path. ``partial[90]`` has +356.2 ps onward and +35.4 ps of hold
at FF (scan link), so useful skew at ``u_gate_partial`` is open as well.

Release buffer, path 3. ``u_output.drop_words[9]`` is an SDFHx1 in LVT
that drives 9.9 fF at 131.3 ps of slew, and its 116.5 ps comes before 16
gates that are none above 45.5 ps. An SDFHx2 there, or a buffer for its
four loads, is the cheap gain. As SDFHx2 in LVT its worst path reads
+47.7 ps, and ``fetch_pointer[10]`` is then held at +32.7 ps. The capture
register has +166.2 ps onward (into ``bank[3]/addr_in[7]``) and +30.7 ps of
hold at FF, so about 15 ps of useful skew fits as well.

AES ring, path 8. The AND5x1 ``_162835_`` in LVT drives 8 loads (9.1 fF)
and takes 90.8 ps with 120.6 ps of slew at its output::

         8    9.1  120.6   90.8  760.7 ^ _162835_/Y (AND5x1_ASAP7_75t_L)
                   120.9    4.1  764.8 ^ rebuffer22518/A (INVx1_ASAP7_75t_R)
         1    1.5   25.3   69.0  860.2 v _168777_/Y (AO33x2_ASAP7_75t_R)
                                  25.3   slack (MET)

Upsizing that gate or splitting its load is the gain, and as AND5x2 in LVT
the endpoint reads +53.3 ps. The capture register ``exit_state[69]`` has
+165.6 ps onward and +27.7 ps of hold at FF.

Orderer, path 9. ``ack_value[10]`` reaches 32 loads through two inverters,
and the XNOR2x2 in RVT after them takes 71.2 ps on a 72.5 ps input slew. A
second copy of the inverter for part of those loads, or an LVT XNOR, is
the gain. ``acked[58]`` has +90.7 ps onward and +28.8 ps of hold at FF.

Hold in func at FF
~~~~~~~~~~~~~~~~~~

===  ======  ==============================  ============================================================  ======  =======  =====
no.  slack   unit                            start and end                                                 launch  capture  skew
===  ======  ==============================  ============================================================  ======  =======  =====
1    13.8    ``u_tag`` to ``u_output``       ``res_tag[92]`` to ``result_tag[45]``                         146.3   170.2    11.9
2    13.9    ring unit 4 to ``u_keystream``  ``key_q[104]`` to ``g_set[1].g_round[10].round_key[104]``     144.2   169.8    13.6
3    14.1    ``u_tag`` to ``u_output``       ``res_tag[22]`` to ``result_tag[24]``                         146.2   168.1    9.9
4    14.1    ``u_keystream`` to ring unit 2  ``g_set[1].g_round[9].round_key[106]`` to ``key_q[125]``      147.2   174.5    19.7
5    14.1    ``u_tag`` to ``u_output``       ``res_tag[67]`` to ``result_tag[108]``                        146.2   170.2    12.0
6    14.3    ``u_keystream``                 ``g_set[0].g_round[14].round_key[81]`` to                     147.0   169.8    10.7
                                             ``g_set[0].g_round[9].round_key[81]``
7    14.3    ``u_keystream``                 ``u_tm_queue.g_entry[2].data_q[39]`` to ``g_entry[3]``        147.1   166.8    7.4
8    14.4    ring unit 0 to ``u_session``    ``state_q[47]`` to ``sreq_iv[92]``                            147.8   167.4    15.9
9    14.4    ``u_keystream``                 ``g_set[1].g_round[9].round_key[43]`` to                      147.1   169.0    9.8
                                             ``g_set[0].g_round[14].round_key[43]``
10   14.4    ``u_keystream``                 ``u_tm_queue.g_entry[0].data_q[80]`` to ``g_entry[1]``        147.1   170.1    10.7
===  ======  ==============================  ============================================================  ======  =======  =====

Scan links, all ten. Each is a chain hop from one register's output to the
next register's scan input, a wire without cells, which ``func`` times as
well, with 7.4 to 19.7 ps of skew against it. Path 1::

                    16.8    1.7  146.3 ^ u_tag.res_tag[92]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         3    2.0   20.6   40.2  186.5 v u_tag.res_tag[92]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    20.6    0.1  186.6 v u_output.result_tag[45]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    19.1    1.8  170.2 ^ u_output.result_tag[45]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                           -12.0  166.2   clock reconvergence pessimism
                            6.7  172.9   library hold time
                                  13.8   slack (MET)

They sit at the routed-database repair's margin. The repair read its worst
hold at FF as +15.1 ps, where sign-off reads +13.8 ps. More margin on them
needs that repair's margin raised, and each hop gains what a delay cell on
it delays. Their setup at SS has +496.9 to +531.6 ps.

Shift mode
~~~~~~~~~~

The worst setup in ``shift`` at SS is +2205.3 ps, from ``apb_paddr[9]`` to
``u_apb.key_write[6]``, an input on the 5 ns shift clock with its 2 ns
budget, and needs nothing. The worst hold in ``shift`` at FF is +7.8 ps, a
chain link from ``u_apb.g_key[2].key_word[14]`` to the scan input of
``u_session.load_key[145]``. In ``shift`` the APB registers take the shift
clock through ``u_pclk_mux``, so the link crosses from one tree to the
other::

                    14.1    0.5  158.4 ^ u_apb.g_key[2].key_word[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    2.5   23.5   41.5  199.9 v u_apb.g_key[2].key_word[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    18.3    2.1  182.0 ^ u_session.load_key[145]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            6.0  192.2   library hold time
                                   7.8   slack (MET)

The routed-database repair held ``shift`` to 10 ps and read its worst hold
at FF as +10.2 ps, 2.4 ps above sign-off's. A delay cell on this hop gains
its delay, and setup in ``shift`` has at least +2205.3 ps on every path.

Not covered
~~~~~~~~~~~

TT was not read, nor recovery, removal and pulse width on their own. The
ten-path lists name one path for each endpoint. The fixes above are
proposals from the stage delays and the slack on each side. Only the cell
swaps were timed, in a timing session at SS on the same layout and
parasitics, one at a time and undone, and they are not part of ``make
paths``. Hold at FF after a swap was not read, and none was applied to the
layout. The hold and setup figures quoted for the other
side of a path come from sh3's endpoint lists, which were read, not
repeated. The macro views are typical only, so the paths at the SRAM pins
are estimates.
