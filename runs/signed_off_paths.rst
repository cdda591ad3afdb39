Signed-off paths
----------------

Sign-off runs sf3 and sf4 passed layout f1 with setup +18.0 ps at SS and
hold +2.5 ps at FF. This record names the paths behind those figures and
the nearest ones to them. ``make paths`` read them from the routed layout
of f1 (commit 28984ca) in four timing sessions, ``func`` and ``shift`` at SS
and FF, one corner loaded in each. Every session extracts the parasitics
afresh from the DEF with the platform's extraction rules and via
resistances, reads the mode's SDC with the tree built (propagated clocks,
port budgets from the mean register arrival, the 5% derates, 21 ps of setup
and 8 ps of hold uncertainty, the SDC's drivers and loads) and times with
on-chip variation. The extracted SPEF equals the one of sign-off run sf4,
line for line after its date.

Each session's worst slacks, against sign-off's report of sf4:

======  ======  =====  ===========  ===========  ===============================================
mode    corner  check  this record  sf4          endpoint
======  ======  =====  ===========  ===========  ===============================================
func    SS      setup  +18.0 ps     +18.043 ps   ``u_keystream.u_ring.g_unit[2].state_q[97]``
func    SS      hold   +12.5 ps     +12.456 ps   ``u_parser.u_header_skid.spare_data[17]``
func    FF      setup  +159.2 ps    +159.2 ps    ``u_orderer.u_cpl_skid`` spare clock gate
func    FF      hold   +2.5 ps      +2.497 ps    ``u_release.bank[1].u_sram.u_macro/wd_in[3]``
shift   SS      setup  +2166.9 ps   +2166.9 ps   ``u_apb.g_key[7].key_word[0]``
shift   SS      hold   +12.9 ps     +12.91 ps    ``u_parser.u_header_skid.spare_data[17]``
shift   FF      setup  +2582.7 ps   +2582.7 ps   ``u_apb.g_key[7].key_word[0]``
shift   FF      hold   +2.5 ps      +2.497 ps    ``u_release.bank[1].u_sram.u_macro/wd_in[3]``
======  ======  =====  ===========  ===========  ===============================================

Every figure and endpoint equals sign-off's to the 0.1 ps of the report.
The four sessions took 21.7 minutes on two threads. A session on the
flow's own SPEF of f1, written by the layout tool's extraction, read +12.4
ps of setup and +10.7 ps of hold at SS in ``func`` with the same
constraints, which is why the sessions extract their own.

In the tables below, launch and capture are the clock arrivals at the two
registers (for an input port, at the register that its budget counts
from), and skew is capture less launch plus the clock reconvergence
credit. A negative skew takes time from setup and gives it to hold. The
full paths are in ``build/paths/MODE.CORNER.setup.rpt`` and ``.hold.rpt``,
and ``.txt`` beside them gives these figures.

Setup in func at SS
~~~~~~~~~~~~~~~~~~~

===  ======  ======================  ================================================  ======  =======  =====
no.  slack   unit                    start and end                                     launch  capture  skew
===  ======  ======================  ================================================  ======  =======  =====
1    18.0    ring unit 1 to unit 2   ``g_unit[1].state_q[6]`` to ``state_q[97]``       316.6   280.0    -22.1
2    18.4    ``u_parser``            ``u_descriptor_queue.read_pointer`` to            313.6   266.8    -32.6
                                     ``u_realign.g_slot[1].data[41]``
3    18.6    ``u_parser``            the same to ``g_slot[0].data[41]``                313.6   267.3    -32.1
4    18.9    ``u_ghash``             ``factor[3][52]`` to ``g_result[1].value[110]``   323.5   268.0    -47.8
5    19.2    ``u_ghash``             ``factor[3][50]`` to ``g_result[1].value[113]``   320.8   268.0    -45.1
6    19.4    ``u_ghash``             ``factor[3][50]`` to ``g_result[0].value[113]``   320.8   268.3    -44.8
7    20.0    ``u_ghash``             ``factor[4][40]`` to ``y_second[55]``             321.0   268.7    -44.6
8    20.1    ``u_ghash``             ``factor[3][47]`` to ``g_result[0].value[101]``   323.5   268.6    -47.2
9    20.1    ``u_parser``            ``u_realign.spend_due[17]`` to ``ks_ahead[23]``   311.5   262.5    -34.8
10   20.1    ``u_ghash``             ``factor[3][52]`` to ``g_result[0].value[110]``   323.5   269.0    -46.8
===  ======  ======================  ================================================  ======  =======  =====

All ten stay inside one unit, and all see negative skew. The launch is
read late and the capture early, 5% apart over about 300 ps of insertion,
and the credit returns only the trunk that both share (7.7 to 14.5 ps).

AES ring, path 1. Unit 1's state register drives 13 loads, and the
XNOR2x2 in RVT is the slowest gate of the 17 stages::

        13   14.6   82.3   88.6  405.2 v u_keystream.u_ring.g_unit[1].state_q[6]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
                    67.5    4.8  779.3 ^ _160400_/A (XNOR2x2_ASAP7_75t_R)
         1    1.5   19.6   72.0  851.3 v _160400_/Y (XNOR2x2_ASAP7_75t_R)
                    30.2    1.0  970.0 ^ u_keystream.u_ring.g_unit[2].state_q[97]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           14.5  963.5   clock reconvergence pessimism

The capture register has +36.4 ps on its own paths onward (to
``u_keystream.u_ring.exit_state[68]``) and +57.4 ps of hold at FF in sf4,
so about 9 ps of useful skew at ``g_unit[2]``'s clock would leave both
sides near +27 ps. A faster cell on stage ``_160400_`` gains more: as
XNOR2x2 in SLVT the path reads +49.7 ps and in LVT +38.6 ps, after which
another path into ``state_q[97]`` limits the endpoint at +26.9 ps. The SLVT
share is 14.2% against 32%.

Parser, paths 2, 3 and 9. The descriptor queue's read pointer feeds the
realigner's slot select through 23 stages, none above 58 ps, so no single
cell gains much. The capture registers in ``u_realign.g_slot[*]`` have
+184 ps onward and +60.8 and +65.1 ps of hold at FF in sf4, so useful skew
of 15 to 20 ps at the slot clock gates
(``u_parser.u_realign.g_slot[*].u_slot_gate``) is the cheap gain. Path 9
(``spend_due`` to ``ks_ahead``) has +164.6 ps onward and +50.0 ps of hold
at FF, and the same remedy at ``u_ks_gate``.

GHASH, paths 4 to 8 and 10. The ``factor`` registers are SDFHx2 in RVT,
95.7 to 151.4 ps from clock to output (151.4 ps where one drives 17
loads). They are clocked through three buffers after ``u_gate_factor``,
while ``g_result`` has two after its gate::

        32   19.6   30.1   40.7  319.6 ^ clkbuf_leaf_5__021072_/Y (BUFx12_ASAP7_75t_L)
        17   12.9  102.6  151.4  472.3 v u_ghash.factor[3][50]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        17   14.2   25.2   35.2  957.2 ^ clkbuf_leaf_3__020891_/Y (BUFx12_ASAP7_75t_L)
                          -38.3  906.4   library setup time
                                  19.2   slack (MET)

The GHASH feedback takes a digit every cycle and cannot be pipelined, so
the gain must come from the cells or the clock. A faster cell on the
``factor`` stage gains most: with ``factor[3][50]`` as SDFHx2 in LVT path 5
reads +63.8 ps, as SDFHx4 in LVT +105.5 ps, and the endpoint is then held
at +26.3 ps by the other ``factor`` bits, which would need the same swap.
The faster flops also shorten the scan hops out of them, and the hop from
``factor[2][49]`` into ``g_result[1].value[113]`` has +36.0 ps of hold at
FF in sf4. Useful skew at the ``g_result_gate[*]`` gates is bounded by
hold at FF, +29.4 ps into ``g_result[1].value[110]`` in sf4, while the
paths onward have +157 to +180 ps, so about 15 ps is safe.

The cell swaps above were tried in a timing session on the same layout and
parasitics, one at a time and undone, and are not part of ``make paths``.

Hold in func at FF
~~~~~~~~~~~~~~~~~~

===  ======  ============================  =====================================================  ======  =======  =====
no.  slack   unit                          start and end                                          launch  capture  skew
===  ======  ============================  =====================================================  ======  =======  =====
1    2.5     ``u_combiner`` to bank 1      ``u_release_skid.out_held[3]`` to ``wd_in[3]``         154.6   214.2    51.7
2    5.9     input port to ``u_parser``    ``hdr_data[17]`` to ``u_header_skid.spare_data[17]``   157.4   180.6    23.2
3    8.0     ``u_combiner`` to bank 7      ``out_held[9]`` to ``wd_in[9]``                        152.9   204.6    43.8
4    11.7    ``u_keystream``               ``tm_credit[2]`` to ``load_h[75]``, scan input         162.2   181.1    14.9
5    12.4    ``u_combiner`` to bank 5      ``out_held[3]`` to ``wd_in[3]``                        154.6   212.2    49.7
6    12.5    ``u_session``                 ``g_read[1].data[332]`` to ``g_read[0].data[132]``,    157.1   188.0    22.6
                                           scan input
7    12.9    ``u_output``                  ``window[2].entry[23]`` to ``window[3].entry[23]``,    149.8   178.8    13.5
                                           scan input
8    12.9    ``u_output``                  ``u_skid.out_held[20]`` to ``spare_data[20]``,         158.5   180.5    10.7
                                           scan input
9    13.0    ``u_combiner`` to bank 7      ``out_held[4]`` to ``wd_in[4]``                        152.9   204.6    43.8
10   13.0    ``u_keystream``               ``tm_credit[1]`` to ``load_h[19]``, scan input         155.2   178.9    15.4
===  ======  ============================  =====================================================  ======  =======  =====

Release buffer, paths 1, 3, 5 and 9. The combiner's write data reach the
upper release banks 1, 5 and 7, whose clocks arrive 44 to 52 ps after the
launch, against the macro's 50.0 ps hold requirement. The record Memory
clock arrival gives the cause and the figures. Either the clocks of these
banks come earlier (a BUFx12 as bank 1's own clock buffer moves it 9.7 ps
at FF) or the write-data branch to each upper bank gets a hold buffer,
since setup into ``bank[1]/wd_in[3]`` has +411.8 ps at SS in sf4.

Input port, path 2. ``hdr_data[17]`` reaches the header skid through one
buffer, with its budget of 0 ps at the minimum::

                            0.0  157.4 v input external delay
         2   18.2   34.5   17.0  179.9 v rebuffer7406/Y (BUFx3_ASAP7_75t_L)
                    60.9   16.4  196.3 v u_parser.u_header_skid.spare_data[17]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                    15.5    1.5  180.6 ^ u_parser.u_header_skid.spare_data[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                   5.9   slack (MET)

A hold buffer on the input port would gain what it delays. Setup on this
path has +235.2 ps at SS in sf4.

Scan links, paths 4, 6, 7, 8 and 10. These are chain hops from one
register's output to the next register's scan input, which ``func`` times
as well. Each has two stages and 10.7 to 22.6 ps of skew against it. A
delay cell on the hop would gain its delay, and their setup at SS has +488
to +528 ps in sf4.

Shift mode
~~~~~~~~~~

The worst setup in ``shift`` at SS is +2166.9 ps, from ``presetn`` to
``u_apb.g_key[7].key_word[0]``, a tester input on the 5 ns shift clock with
its 2 ns budget, and needs nothing. The worst hold in ``shift`` at FF is
the same path as in ``func``, +2.5 ps into ``u_release.bank[1]/wd_in[3]``,
since the release banks' clocks and the combiner's are the same in both
modes.

Not covered
~~~~~~~~~~~

TT was not read, nor recovery, removal and pulse width on their own. The
ten-path lists name one path for each endpoint. The fixes above are
proposals from the stage delays and the slack on each side. None was
applied to the layout, and only the cell swaps were timed. The hold
figures of sf4 quoted for the capture registers and the setup figures
quoted for the hold endpoints come from sign-off's endpoint list of run
sf4, which was read, not repeated. The macro views are typical only, so
the paths at the SRAM pins are estimates.
