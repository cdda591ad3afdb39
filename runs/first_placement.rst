First placement
---------------

Run p1 took the trial netlist through floorplan, scan swap, stitching and
placement at 690 ps (commit 747336c for the flow, 9f08eb0 for the RTL). The
core is 255.53 by 182.52 um (aspect 1.400) at a starting utilization of
63.0% (29,400 of 46,639 um2 of cells, taps and macros), and 64.3% after
placement. The 16 chains hold 1,088 or 1,089 flops each. SLVT is 8.9% of the
102,306 standard cells. The own floorplan check passed.

Setup at SS with ideal clocks gave WNS -38.3 ps and TNS -1,440 ps. The
failing endpoints by unit:

==============================  ==========  ================================================
unit                            worst (ps)  path
==============================  ==========  ================================================
GHASH                           -38.3       combiner digit register, X xor Y, a 118 ps slew buffer on the fan-out of the sum, select, XOR tree, ``y_second``
session table                   -28.7       SRAM read of two banks, bank select, ``sreq_h``
AES ring                        -26.1       slot register, S-box, MixColumns with key, next slot
orderer                         -19.5       error-count event register
==============================  ==========  ================================================

::

    u_combiner.g_digit[0].value[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    52.30
    rebuffer10432/Y (BUFx3_ASAP7_75t_SL)                               77.46
    _098163_/Y (XNOR2x2_ASAP7_75t_SL)                                 121.32
    load_slew10966/Y (BUFx3_ASAP7_75t_R)                              317.37
    u_ghash.result[67]$_DFF_P_/D                       arrival 664.19  required 625.86

The GHASH loop carries the XOR of the input digit with Y ahead of a product
whose every input bit fans out to 128 AND terms, so the sum needs a buffer
tree inside the loop. The fixes that followed are in the record of the
second placement.
