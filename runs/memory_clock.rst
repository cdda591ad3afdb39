Memory clock arrival
--------------------

The 17 SRAM macros have 20 clock pins, since each register file has a write
and a read clock. They are taken off the clock net before the tree is built
and hung on the register tree afterwards. Each pin gets a buffer of its own,
placed beside the nearest leaf buffer and driven from that leaf's input net.
On layout f1 that buffer took the leaf's master, and the latest pin, the
clock of ``u_release.bank[1]``, arrives 44 ps after the latest register at
SS, close to the 380 ps cap:

=========================  ==========  ==========
sinks of ``clk``           SS          FF
=========================  ==========  ==========
18,955 registers           294.0 to    168.2 to
                           331.3 ps    196.0 ps
20 memory clock pins       253.9 to    144.2 to
                           375.1 ps    214.2 ps
=========================  ==========  ==========

The figures come from run q1 of ``make paths``, whose sessions in ``func``
at SS and FF read the routed layout of f1 with parasitics extracted afresh.
Those parasitics equal the ones sign-off extracted in run sf4. Arrivals are
late arrivals with the 5% derate. The project's latency check, which reads
the flow's own SPEF instead, gave 377.2 and 331.8 ps for the same sinks,
so the margin to the cap is 2.8 ps by that check and 4.9 ps by sign-off's
extraction. The SRAM and register-file views are typical only, so every
figure that involves their pins is an estimate.

Cause
~~~~~

The memory pins are not deeper in the tree than the registers. From the
clock port to a register there are 6 to 8 cells (buffers and clock gates),
and 13,583 of the registers sit 7 cells deep behind one clock gate. The
memory pins sit 4 to 7 cells deep, their own buffer included.

The lateness comes from the last stage. A macro clock pin loads 25 fF,
where a flop's clock pin loads 0.46 fF. The own buffer copies the master
of the leaf beside it, which is BUFx4 at 16 of the 20 pins. Into 25 to 36
fF a BUFx4 takes 60 to 67 ps at SS, the three BUFx8 take 42 to 43 ps and
the one BUFx12 takes 39 ps. The own buffers of the north band stand beside
leaf buffers in the logic just south of it (y = 82 to 98 um), and each
macro has its clock pin at its lower left corner. The upper row of release
banks (1, 3, 5 and 7) has its pins at y = 144.3 um, 43 um above the lower
row, so their own buffers drive 48 to 66 um of wire, worth 21 to 30 ps.
The other pins see 6 to 28 um and 5 to 13 ps.

The clock port lies at the south centre, (129.6, 0.0) um. The memory pins
lie 102 to 258 um from it (Manhattan), the upper release banks farthest
(187 to 258 um). The trunk to the band is shared with the registers there,
so the distance shows in the registers' arrivals as well.

Most pins hang on the nets that feed the registers' leaf buffers
(``clknet_6_38__f_clk`` and its like). Three hang two or three levels
higher, because the nearest leaf buffer that the hook found there is driven
from the net of another leaf buffer: banks 2 and 3 from
``clknet_leaf_24_clk`` and the low key SRAM of session bank 1 from
``clknet_leaf_8_clk``. These arrive 26 to 66 ps before the registers
beside them, which spreads the memory pins over 121 ps at SS.

The path to the latest pin at SS is listed below from
``build/paths/func.SS.memory.txt``. Input is the arrival at the stage's
input, cell and wire are its two delays, and distance runs from its output
to the next input.

=============================  =========  ======  =====  =====  ========  ======
stage                          cell       input   cell   wire   distance  load
=============================  =========  ======  =====  =====  ========  ======
``clkbuf_1_0__f_clk``          BUFx12     20.8    44.1   8.6    69.4 um   26.6 fF
``clkbuf_1_2_0_clk``           BUFx12     73.6    46.8   7.4    37.8 um   30.0 fF
``clkbuf_3_4__f_clk``          BUFx8      127.8   36.8   0.4    0.9 um    3.9 fF
``clkbuf_leaf_18_clk``         BUFx12     165.0   32.3   1.4    7.2 um    14.9 fF
``clkbuf_5_13_0_clk``          BUFx4      198.6   41.6   1.3    20.7 um   8.1 fF
``clkbuf_6_38__f_clk``         BUFx4      241.6   41.8   0.9    10.0 um   6.5 fF
``memory_clock_buffer9465``    BUFx4      284.3   64.2   26.5   55.6 um   35.7 fF
=============================  =========  ======  =====  =====  ========  ======

Its net ``clknet_6_38__f_clk`` also clocks 9 registers through leaf
buffers, at 321.1 to 323.3 ps, 38 ps after the net. The bank's clock is 53
ps later than theirs, all of it in the own buffer's stage of 91 ps.

Slack at the memory pins
~~~~~~~~~~~~~~~~~~~~~~~~

A late memory clock gives the address, data and enable paths into a macro
more setup time and takes the same time from setup on its read data, which
leaves the macro 218 ps after its clock. Hold moves the other way. The
worst slack of each macro at SS and FF, in ps:

=============================  =====  ======  =======  =======  =======  ======  =====  =======
macro                          clock  clock   in       in       out      in      in     out
                               SS     FF      setup    hold     setup    setup   hold   hold
                                              SS       SS       SS       FF      FF     FF
=============================  =====  ======  =======  =======  =======  ======  =====  =======
orderer completion             326.6  183.9   49.7     81.7     332.6    305.5   18.4   175.1
orderer header high            310.2  175.5   81.2     105.3    376.9    301.2   24.1   170.3
orderer header low             345.6  195.8   66.4     85.3     343.2    313.7   21.3   188.4
release bank 0                 356.7  200.2   94.4     98.6     146.5    354.8   22.6   244.1
release bank 1                 375.1  214.2   105.7    43.2     115.8    341.6   2.5    265.3
release bank 2                 268.7  153.8   88.1     106.7    239.5    326.2   27.1   196.3
release bank 3                 284.2  165.3   82.2     106.3    203.4    331.2   25.3   217.6
release bank 4                 344.7  197.5   108.9    100.0    161.3    355.2   17.0   233.6
release bank 5                 361.9  212.2   103.7    64.6     129.5    366.6   12.4   254.4
release bank 6                 338.7  194.0   100.7    106.2    141.8    355.4   25.4   230.4
release bank 7                 353.4  204.6   92.0     57.9     120.4    359.9   8.0    250.1
session bank 0 key high        328.3  192.3   173.3    100.0    346.6    382.6   17.9   169.0
session bank 0 key low         348.5  201.8   182.6    89.8     296.2    382.2   17.0   181.3
session bank 0 subkey          346.3  196.1   161.0    83.4     306.2    364.5   14.3   175.2
session bank 1 key high        344.2  194.5   172.3    73.9     278.5    365.7   13.1   194.5
session bank 1 key low         253.9  144.2   98.6     137.3    362.8    318.4   53.3   141.5
session bank 1 subkey          332.8  190.5   163.4    102.5    313.8    357.5   18.3   175.6
=============================  =====  ======  =======  =======  =======  ======  =====  =======

The late clock is not needed for writes. The worst setup into any macro is
+49.7 ps at SS (the completion register file, whose clock is mid-range),
and the latest bank keeps +105.7 ps. It costs the reads, where the worst
setup out of a release bank falls with its clock (bank 1 +115.8 ps, bank 5
+129.5 ps, bank 7 +120.4 ps, the early bank 2 +239.5 ps). It costs most on
hold at FF. The macros ask 50.0 ps of hold on their inputs, and the
block's worst hold path, +2.5 ps, is the write data into bank 1
(``func.FF.hold.rpt``)::

                    17.9    1.5  154.6 ^ u_combiner.u_release_skid.out_held[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                   116.0   45.3  266.8 v u_release.bank[1].u_sram.u_macro/wd_in[3] (fakeram_256x64)
                    69.8   26.2  214.2 ^ u_release.bank[1].u_sram.u_macro/clk (fakeram_256x64)
                           50.0  264.3   library hold time
                                   2.5   slack (MET)

Banks 7 and 5, the next latest of the upper row, give +8.0 and +12.4 ps
on their inputs, and the early banks 2 and 3 give +27.1 and +25.3 ps. The
clock of each macro should therefore arrive with the registers around it,
not after them.

Keeping the cap
~~~~~~~~~~~~~~~

If a later change uses the margin up, the latest pins can be made earlier
in three ways, estimated for bank 1 at SS:

==========================================================  ===============  ======================
change                                                      bank 1 at SS     source
==========================================================  ===============  ======================
own buffer BUFx8 in place of BUFx4                          352.5 ps         what-if in the session
own buffer BUFx12 in place of BUFx4                         347.1 ps         what-if in the session
own buffer driven from ``clknet_5_13_0_clk``, one level up  about 337 ps     stage delays
both                                                        about 310 ps     stage delays
==========================================================  ===============  ======================

The what-if is a cell swap in the timing session on the same wires
(``scripts/memory_clock.tcl``), which also moves bank 1 from 214.2 to 204.5
ps at FF. Hold into the macro gains what its clock moves, and a BUFx12 is
wider than the BUFx4, so the swap needs a legal site beside it. The hook
gives every own buffer the leaf's master, and taking BUFx12 for all of
them would bring the 16 pins behind a BUFx4 an estimated 20 to 28 ps
earlier at SS. One level up skips ``clkbuf_6_38__f_clk`` (41.8 ps of cell and 0.9 ps
of wire) but adds about 17 um of wire and a 0.5 fF pin to the net of the
BUFx4 ``clkbuf_5_13_0_clk``. A BUFx4 stage grows from 41.8 ps at 6.5 fF to
64.2 ps at 35.7 fF, about 0.8 ps a fF, so with the new wire's own delay
that costs an estimated 5 ps. Banks 2 and 3 hang higher still, on a leaf
net, and arrive at 268.7 and 284.2 ps, which shows what a dedicated buffer
from a higher level gives on the upper row. Neither change was applied or
extracted, and TT was not read.

The change
~~~~~~~~~~

The late macro clock is not wanted, since it costs the reads and hold on
the macro inputs more than the writes need (Tunny-AEAD design
specification, section Clock tree). The hook now gives every macro clock
pin a BUFx12 of its own. Run q2 of ``make paths`` read layout h3 (commit
896db4e) as q1 read f1, with parasitics equal to those that sign-off run
sh3 extracted, in ps:

=============================  ==============  ==============  ==============  ==============
sinks of ``clk``               f1 at SS        h3 at SS        f1 at FF        h3 at FF
=============================  ==============  ==============  ==============  ==============
registers                      294.0 to 331.3  286.8 to 322.1  168.2 to 196.0  160.8 to 188.9
20 memory clock pins           253.9 to 375.1  231.5 to 329.1  144.2 to 214.2  131.5 to 200.5
latest memory pin              bank 1, 375.1   bank 5, 329.1   bank 1, 214.2   bank 5, 200.5
margin to the 380 ps cap       4.9             50.9
=============================  ==============  ==============  ==============  ==============

The registers on ``clk`` number 18,955 on f1 and 18,888 on h3. The latest
macro pin of h3 arrives 7.0 ps after the latest register at SS by sign-off's
extraction. The project's latency check on the flow's own SPEF of h3 gave
326.2 and 321.4 ps for the same sinks, a margin of 53.8 ps. It was not
repeated in q2.

The latest pin is now the clock of ``u_release.bank[5]``, in the upper row
(``build/paths-h3/func.SS.memory.txt``):

=============================  =========  ======  =====  =====  ========  ======
stage                          cell       input   cell   wire   distance  load
=============================  =========  ======  =====  =====  ========  ======
``clkbuf_0_clk``               BUFx12     19.0    46.4   12.5   88.2 um   34.4 fF
``clkbuf_1_1__f_clk``          BUFx12     77.9    45.4   6.3    48.3 um   19.6 fF
``clkbuf_leaf_15_clk``         BUFx12     129.6   44.4   3.4    18.0 um   27.6 fF
``clkbuf_leaf_26_clk``         BUFx12     177.3   41.7   2.3    14.9 um   19.0 fF
``clkbuf_leaf_46_clk``         BUFx8      221.4   40.2   2.2    10.2 um   14.2 fF
``memory_clock_buffer10783``   BUFx12     263.7   36.8   28.7   71.7 um   35.9 fF
=============================  =========  ======  =====  =====  ========  ======

The own buffer's stage takes 65.5 ps, where bank 1's BUFx4 took 90.7 ps on
f1. The wire up to the upper row remains. The registers on
``clknet_leaf_46_clk`` arrive at 302.7 to 319.1 ps. With BUFx8 in place of
this BUFx12, as a what-if in the session, the pin arrives at 334.8 ps at SS
and 202.4 ps at FF.

Eight pins now arrive early. Release banks 0 to 3 and the three SRAMs of
session bank 1 hang on ``clknet_leaf_11_clk``, ``clknet_leaf_12_clk`` and
``clknet_leaf_14_clk``, three cells from the port. Those nets drive leaf
buffers and clock gates directly. The registers below them pass a clock
gate and two buffers, some of them a further leaf buffer before the gate,
six or seven cells in all, where the macro pin passes its own buffer only.
These pins arrive at 231.5 to 247.4 ps at SS, 58 to 73 ps before the mean
of the registers on the same nets (302.9 to 307.1 ps). The other twelve
pins arrive between 10.2 ps before and 15.8 ps after the mean of theirs.
The writes into the early macros keep at least +72.4 ps at SS, so they
were left as they are.

Slack at the memory pins on h3, in ps (q2):

=============================  =====  ======  =======  =======  =======  ======  =====  =======
macro                          clock  clock   in       in       out      in      in     out
                               SS     FF      setup    hold     setup    setup   hold   hold
                                              SS       SS       SS       FF      FF     FF
=============================  =====  ======  =======  =======  =======  ======  =====  =======
orderer completion             306.4  179.0   41.3     76.2     350.6    305.6   17.2   162.8
orderer header high            307.5  179.4   116.3    107.3    351.2    338.3   22.6   175.1
orderer header low             298.8  175.2   110.4    97.2     380.5    337.7   18.9   180.9
release bank 0                 233.5  131.6   78.3     118.1    202.2    314.5   36.6   180.3
release bank 1                 245.7  144.4   81.3     147.2    179.4    313.7   43.0   201.0
release bank 2                 234.4  137.7   78.7     106.3    211.6    325.1   25.3   189.9
release bank 3                 247.4  151.2   72.4     133.4    208.6    324.6   34.2   204.9
release bank 4                 314.8  185.9   100.4    117.0    181.1    365.1   24.5   228.3
release bank 5                 329.1  200.5   98.2     94.1     151.0    350.6   20.4   247.9
release bank 6                 311.1  181.9   116.7    86.9     177.8    356.7   16.3   229.6
release bank 7                 321.6  193.1   123.0    89.4     148.2    381.4   15.3   241.9
session bank 0 key high        303.8  175.7   163.6    93.2     358.1    371.4   21.2   161.0
session bank 0 key low         305.9  178.5   156.5    91.0     339.3    365.5   17.3   165.7
session bank 0 subkey          311.5  184.6   159.4    140.5    326.5    369.0   33.1   171.0
session bank 1 key high        233.6  134.0   104.5    122.9    391.9    325.4   41.8   139.2
session bank 1 key low         232.8  133.0   99.1     136.6    374.9    320.2   49.6   128.1
session bank 1 subkey          231.5  131.5   95.7     128.5    420.1    316.6   37.7   121.9
=============================  =====  ======  =======  =======  =======  ======  =====  =======

What the change gained and cost, worst over all macros:

===========================================  ===============================  ===============================
check                                        f1 (q1)                          h3 (q2)
===========================================  ===============================  ===============================
setup into a macro at SS (writes)            +49.7, orderer completion        +41.3, orderer completion
setup into a release bank at SS              +82.2, bank 3                    +72.4, bank 3
setup out of a macro at SS (reads)           +115.8, bank 1                   +148.2, bank 7
hold into a macro at FF                      +2.5, bank 1                     +15.3, bank 7
hold out of a macro at FF                    +141.5, session bank 1 key low   +121.9, session bank 1 subkey
latest macro pin at SS                       375.1                            329.1
===========================================  ===============================  ===============================

The writes lose setup where the clock came earlier. The completion
register file's clock moved 20.2 ps earlier and its write setup fell
8.4 ps. Banks 0 to 3, now among the early pins, lost 9.4 to 24.4 ps, and
session bank 1's key high and subkey SRAMs lost 67.8 and 67.7 ps. Banks 6
and 7 gained 16.0 and 31.0 ps although their clocks came earlier, so their
write paths changed with the layout as well. The reads gain. The worst read
setup rose by 32.4 ps, and bank 1's by 63.6 ps. Hold into the macros at FF
gains most. Bank 1, the worst hold endpoint of f1, keeps +43.0 ps on its
worst input, and the write data bit that was worst on f1 (``wd_in[3]``) has
+77.2 ps in sh3. The worst hold paths into four macros (the completion
register file, banks 4 and 5 and session bank 0's subkey SRAM) pass hold
buffers of the routed-database repair, so part of their margin is that
repair's. The paths into banks 1 and 7 pass none.

TT was not read. The what-if on bank 5's buffer was the only swap timed,
and the early pins were not moved. The SRAM and register-file views are
typical only, so every figure at their pins is an estimate.
