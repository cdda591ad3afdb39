Timing fixes to the second placement
------------------------------------

Three rounds of RTL changes followed the first placement (p1, WNS -38.3 ps).
GHASH took its input digit into an input stage that XORs it into its half
of Y and keeps the factor in eight copies and the operand in four, so that
no net in the loop drives more than 16 AND terms; the session table
registered each bank's read data before the bank select. Those fixed their
own paths, but two other paths became the worst in turn.

=====  =======  =======  ===========  ====================================================
run    commit   WNS      TNS          worst endpoint and cause
=====  =======  =======  ===========  ====================================================
p1     747336c  -38.3    -1,440       GHASH digit step, X xor Y with 128-fold fan-out
pa     055f26e  -58.9    -1,546       header port count: header pins, AND and adder into the skid's ready
pb     1824366  -127.0   -33,394      key expander: last-step compare, start decision, 400 window selects
p2     3e4c271  -25.4    -208         AES round loop (-25.4), realigner key-stream count (-24.3)
=====  =======  =======  ===========  ====================================================

In pa the new count of outstanding requests took the header handshake
straight from the pins; it now registers the handshake first. In pb the key
expander's ``last_write`` compare fed the keystream unit's start decision,
which selected the window registers through 250 ps of buffers::

    u_keystream.u_key_expand.last_index[2]$_DFFE_PP_/QN    123.82
    rebuffer8883/Y (BUFx6f_ASAP7_75t_SL, fanout 28)         565.18
    u_keystream.u_key_expand.newest[20]$_DFF_P_/D   arrival 736.83  required 609.81

``last_write`` is now registered a step ahead and the window loads select on
``ready``. Between pa and pb the RTL differed only in the header count, yet
the key expander moved from passing to -127 ps: its paths had little margin
and placement moves them by tens of picoseconds.

In p2 the core is 258.93 by 184.95 um at 63.1% starting utilization and
64.2% after placement, synthesis gives 96,576 cells with 19,399 registers
and 13,765 um2 of standard cells, SLVT is 7.1% of 103,305 standard cells,
and the 16 chains hold 1,212 or 1,213 flops. No timing repair runs before
the clock tree, so the remaining -25.4 ps is left to the repair after the
tree and is listed in ``signoff/pending``.
