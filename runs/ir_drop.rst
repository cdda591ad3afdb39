Static IR drop
--------------

The first complete sign-off on the routed layout (sf2, commit 91709e9,
layout r5) passed 27 of its 28 checks. Static IR failed on both rails::

    fail drop/VDD: 23.645 % (at most 2.17), 166 mV at u_orderer.u_sram_header_high.u_macro (240.47, 15.024)
    fail drop/VSS: 34.246 % (at most 2.17), 240 mV at u_orderer.u_sram_completion.u_macro (225.11, 15.024)

Every node over the limit lay around the three register files in the
south-east corner. The rest of the die read 2 to 10 mV. A register file is
8.36 um wide, and with M7 straps of each rail every 10.8 um it held only one
strap of one rail, so the other rail had to come in from the grid of the
rows beside it. The cells in the 7 um channels between the register files
read up to 57 mV.

Run d1 set the M7 straps of each rail every 5.4 um, so that every register
file and every channel holds one of each. The corner then read 44 mV, with
the standard cells at up to 25 mV. The VDD bump nearest to the corner lies
30 um away, and the current of the corner crossed the M8 and M9 mesh of
1.6 um straps at 8 um to reach it. Run e1 made the mesh 1.5 um straps at
5 um, which is as dense as the 1 um spacing of wide M8 and M9 metal allows.
A trial at 1.6 um on a 4 um pitch left 219 router spacing violations on
those two layers. The register files' own M5 straps went to 2.7 um. The
register-file nodes still read up to 26 mV, about 12 mV above the cells
beside them. Run f1 moved the register files 16.2 um in from the east edge,
towards the bump column at x = 225 um, and set their M6 straps at 2.7 um as
well.

=====  ========  ======================================  ========  ========
run    commit    change                                  VDD       VSS
=====  ========  ======================================  ========  ========
r5     1fadf3a   first routed grid                       166 mV    240 mV
d1     \-        M7 straps of each rail every 5.4 um     44.4 mV   23.6 mV
e1     \-        dense M8 and M9, register-file M5       26.3 mV   13.8 mV
f1     28984ca   register files moved west, their M6     10.8 mV   13.0 mV
=====  ========  ======================================  ========  ========

Figures are sign-off's drop at the workload's power (runs sf2, sd1, se1
and sp1 of the sign-off table, TT, 161.4 to
162.8 mW), against 15.2 mV (2.17% of 0.70 V). Runs d1 and e1 were made from
changes that were committed together with f1's. The project's map at 1.25
times the load (``make check-ir``) reads 13.5 mV on VDD and 16.3 mV on VSS
for f1 from the voltages of sign-off run sp1, against 19 mV. Both worst nodes are register files. Each draws 9.13 mW in sign-off, its
typical Liberty power of 7.93 mW with the specification's 1.2 mW added. The
drop analysis spreads a macro's current over the M4 stripes of its supply
pins and reports one voltage for each macro, at its centre (run a1 read the
files of sign-off run sf4).

Run e1 also missed hold by 1 ps at SS on ``hdr_data[17]`` into the header
skid, an input-port path that lost 11 ps between global and detailed
routing. The flow's hold margin rose from 10 to 15 ps, and f1 met setup and
hold at every corner in sign-off run sp1 (+18.0 ps and +2.5 ps).
