Setup repair at placement
-------------------------

With ideal clocks after detailed placement, layout f1 missed setup at SS by
74.9 ps (TNS -1,088 ps over 50 endpoints), and ``signoff/pending`` carried
the placed setup row. The row had been written on run r5, where the AES
ring's loopback from unit 4 to unit 0 was the worst path. On f1 the
loopback no longer led. The endpoints fell into a few groups, each behind
one weak driver on a long net::

    -74.9   u_keystream.u_ring.exit_set -> u_keystream.set_inflight (4 endpoints)
    -52.8   u_session.reading -> u_session.req_ready
    -40.9   u_ring.g_unit[0].state_q[60] -> u_ring.g_unit[1].state_q (24 endpoints)
    -34.5   u_keystream.u_tm_queue.read_pointer -> u_tag.res_status
    -20.5   u_ghash.factor -> u_ghash.y_second, u_ghash.g_result.value (12 endpoints)

The worst path starts at an x1 scan flop that drives four inverters and a
BUFx2 through 18 fF, with slews of 147 to 169 ps on the way::

    u_keystream.u_ring.exit_set$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   93.58   93.58
    load_slew9392/Y (BUFx2_ASAP7_75t_R)      slew 147.19          98.18  304.41
    load_slew9402/Y (BUFx2_ASAP7_75t_R)      slew 131.92          84.48  474.97
    u_keystream.set_inflight[0][3]$_DFFE_PP_/D   arrival 702.50   required 627.63

The picture of the placed ring (``make ring-map``, drawn by
``scripts/ring_map.py`` from the placed DEF) shows each unit's 270
registers in the colour of its unit, the round-key registers in a lighter
shade of the unit that reads them, and the exit registers in black. The
placer has spread the five units over the same four clusters, one for each
column of the state, so every hop of the ring, the loopback included, stays
inside a cluster. The units' centres lie at x = 78, 66, 58, 69 and 81 um for
units 0 to 4, so unit 4 already sits beside unit 0 and the ring is folded
without bounds. The round keys for each unit are placed among that unit's
registers. Guides for the units or copies of the key registers would
therefore shorten no path on the list above.

.. image:: ring_f1.png

The cause is that no timing repair ran between the floorplan (where
synthesis' netlist is repaired without wires) and the clock tree. The flow
now runs a setup repair after the placement's electrical repair
(``flow/after_resize.tcl``, sourced as ``POST_RESIZE_TCL``) with ideal
clocks and placement parasitics. It found 60 endpoints in 12.6 s, resized
35,831 cells (3,092 up, 2,490 down and 30,249 to another Vt, most of them
for area on paths that met) and swapped pins on 32, and left the detailed placement at +19.0 ps,
worst on GHASH's multiplier (``u_ghash.factor[3][26]``); the ring's worst is
now +21.0 ps. The placed picture of run g1 shows the same arrangement.

.. image:: ring_g1.png

========================  ===============  ===============
figure                    f1 (28984ca)     g1
========================  ===============  ===============
placed WNS at SS          -74.9 ps         +19.0 ps
placed TNS                -1,088 ps        0
placed cells              103,185          102,997
SLVT after placement      7.0%             7.4%
routed WNS, flow's view   +7.7 ps          +6.0 ps
routed hold misses, flow  0                0
router violations         0                0
sign-off setup at SS      +18.0 ps (sf3)   +12.9 ps (sg1)
sign-off hold at FF       +2.5 ps (sf3)    -3.0 ps (sg1)
routed netlist vs RTL     equivalent       equivalent (42 s)
========================  ===============  ===============

Run sg1 was ``signoff run --only slack,electrical`` on g1 and took 12
minutes. Electrical passed; slack failed on one chain link in ``shift`` at
FF, from ``u_keystream.u_key_expand.substitute_in[26]`` to the scan input of
``u_apb.g_key[5].key_word[0]``, whose capture clock comes through the APB
clock mux. That is a hold miss after routing in a mode whose repair ends at
the tree, which the ECO stage on the routed database is for. The placed
setup row is removed from ``signoff/pending``.
