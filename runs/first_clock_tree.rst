First clock tree trial
----------------------

Run c1 took the placement of p2 (commit 3e4c271) through the flow's clock
tree step and its repair, to see the insertion delay ahead of the clock-tree
work. The project's latency check on the tree, with estimated parasitics:

======  =====  =====  =========  ======  =========  =========  =======
corner  mode   clock  sinks      count   earliest   latest     skew
======  =====  =====  =========  ======  =========  =========  =======
SS      func   clk    registers  18,955  268.2      350.6      37.8
SS      func   clk    SRAMs      20      216.1      372.3      126.4
SS      func   pclk   registers  444     222.7      288.0      32.3
FF      func   clk    all        18,975  136.0      240.6      85.3
SS      shift  clk    all        19,419  216.1      372.3      126.4
======  =====  =====  =========  ======  =========  =========  =======

Every sink is within the 380 ps limit at SS, the latest an SRAM clock pin at
372.3 ps, with 8 ps to spare. The repair after the tree inserted 5,505 hold
buffers, and the tree's report still reads setup WNS -372 ps and hold WNS
-307 ps:

* setup: from ``u_rst_sync.u_sync.q`` to the enable of the error-counter
  clock gates in the orderer, whose enable nets show slews up to 1,042 ps
  against a 320 ps limit;
* hold: from ``hdr_data[83]`` to the header skid, an input port path.

Neither figure holds. The tree step's report was written from a state of
the database before the repair had finished: its worst path runs through a
NAND2xp67 and buffers that the final database no longer has. A timing
session on the saved database of run c1, with the same constraints and
placement parasitics, reads setup +11.7 ps and hold +17.3 ps at SS, and the
same enable path meets with 189.6 ps to spare::

    u_rst_sync.u_sync.q$_DFF_P_/QN             389.3
    _145027_/Y (NAND2x2_ASAP7_75t_SL)          552.0
    u_orderer.g_counter[2].u_count_gate.u_icg/ENA   arrival 668.1  required 857.7

Later runs judge the tree by that session and by sign-off, not by the tree
step's report.
