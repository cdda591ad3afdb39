Hand-off views
--------------

Run v2 built the hand-off views of layout h3 (commit 896db4e) and the
figures of the integration notes in one call of ``make handoff
handoff-latency handoff-budgets handoff-arcs handoff-cases`` on four
threads, with ``CHECK_RESULTS`` on the routed results of h3. Every target
passed. The views themselves are listed in Integration notes, section Views.
The call took 12 minutes 58 seconds, of which ``make handoff`` took 7
minutes 4 seconds, most of it in the two SDC sessions (4 minutes 1 second
for func, 2 minutes 21 seconds for shift), which load all three corners. The
six insertion-delay sessions took 5 minutes 22 seconds, and the budgets,
arcs and cases 35 seconds together. Other runs shared the machine, so the
times are only a guide. Run v1 had built the same views of layout f1 (commit
28984ca), where ``make handoff`` took 8 minutes 39 seconds.

The layout tool's ``write_sdc`` leaves out ``set_driving_cell``, so the first
SDC written from the routed database in v1 had no drivers at all (0 lines
against 294 in the constraints as read). The SDC of each mode is therefore
written by OpenROAD from the hand-off netlist and SPEF, in one session of SS,
TT and FF, so that the reference pin of each budget is the register nearest
the mean arrival at every corner. In v2 that pin lies within 0.2 ps of the
mean at every corner in func, for ``clk`` and ``pclk`` alike, and within
1.7 ps in shift (at SS). The file is then read back in the layout tool with
none of the sign-off procedures, and any warning fails the step. ``make
handoff-cases`` shows the check failing on an SDC that still calls
``at_mean_arrival`` and on one that names a port that does not exist, the
SDC writer failing on constraints whose delays have no reference pin, and
the pin table failing on a LEF with a malformed ``RECT`` and on a pin that
lies on no edge. In v2::

    handoff_sdc_check: tests/cases/handoff_procedure.sdc is not plain SDC
      line 3: [at_mean_arrival] is no object query
    handoff_sdc: no input or output delay in tests/cases/clock_only.sdc has a reference pin
    pin_table: tests/cases/pin_table_bad.lef line 25: cannot parse 'RECT  0 11.424 0.084 ;'
    handoff-cases: 5 passed, 0 failed

Against v1
~~~~~~~~~~

Layout h3 has a BUFx12 of its own on every SRAM clock pin, so the latest
memory pin now arrives with the registers. Its scan netlist, with the
three-entry GHASH digit queue, needs 685.01 rows at the floorplan where that
of f1 needed 684.97, so the core gained a row and the die grew from 261.09 x
187.11 um to 261.47 x 187.38 um. The pins keep their edges and layers, but
99 of the 489 signal pins moved by more than 1 um along their edge, the
most ``scan_mode`` (45.6 um) and bits of ``hdr_data`` (up to 32.6 um), so
the tile must take the new abstract. The supply straps (51 of VDD, 52 of VSS
on M9) are unchanged. The main figures, from ``make handoff-latency``,
``make handoff-budgets`` and ``make handoff-arcs``:

==============================================  =================  =================
figure                                          v1 on f1           v2 on h3
==============================================  =================  =================
latest register clock pin at SS                 331.8 ps           321.4 ps
latest SRAM clock pin at SS                     377.2 ps           326.2 ps
mean register arrival at SS                     294.1 ps           283.5 ps
skew over all ``clk`` sinks at SS               123.5 ps           96.5 ps
worst port setup slack at SS                    27.4 ps            37.1 ps
                                                (completions in)   (completions in)
worst port hold slack at FF                     4.3 ps             15.4 ps
                                                (headers in)       (headers in)
model against flat, setup and hold              0.1 ps             0.1 ps
model against flat, clock to out with derate    0.6 ps             0.7 ps
wire capacitance, layout tool's extraction      156.9 pF           154.7 pF
wire capacitance, OpenROAD's extraction         142.8 pF (sf4)     140.8 pF (q2)
==============================================  =================  =================

The insertion-delay lines at SS in func (``latency.rpt``), with the earliest
arrival, latest arrival and skew in ps::

    SS     func   clk    registers    18888     245.4     321.4      35.7  -
    SS     func   clk    srams           20     199.5     326.2      96.5  -
    SS     func   pclk   registers      444     219.5     276.7      23.1  -

The closest budgets (``budgets.rpt``), with setup and hold slack in ps::

    SS       func  completion   input       37.1      72.1  cpl_ready to u_orderer.u_cpl_skid.g_gated.u_out_gate.u_icg/ENA
    FF       func  header       input      193.6      15.4  hdr_valid to u_parser.u_header_skid.g_gated.u_spare_gate.u_icg/ENA

Model comparison
~~~~~~~~~~~~~~~~

The timing models were compared with flat timing of the routed block by
``make handoff-arcs``. Both sides take the clock at the ``clk`` or ``pclk``
pin, with no uncertainty, zero input and output delay, no input slew and the
loads of the constraints. Setup and hold are the times before and after the
clock edge at the pin, and clock-to-output is the arrival at the pin. The
model was timed as written and again with the 5% cell derate that the tile
puts on its own cells. Times are in ps, run v2 on layout h3, at the layout
tool's extraction.

SS:

===========  ==================  ============  ===============  ===============  ================
interface    port                arc           flat             model            model, 5% derate
===========  ==================  ============  ===============  ===============  ================
header       ``hdr_data[0]``     setup / hold  -86.9 / 213.1    -86.9 / 213.1    -86.9 / 213.1
             ``hdr_last``        setup / hold  -0.2 / 153.4     -0.2 / 153.4     -0.2 / 153.4
             ``hdr_valid``       setup / hold  38.0 / 187.2     38.0 / 187.2     38.0 / 187.2
             ``hdr_ready``       late / early  543.9 / 459.0    518.1 / 482.7    544.0 / 458.5
payload      ``in_tdata[63]``    setup / hold  -24.2 / 159.0    -24.2 / 159.0    -24.2 / 159.0
             ``in_tkeep[0]``     setup / hold  -38.9 / 167.0    -38.9 / 166.9    -38.9 / 166.9
             ``in_tvalid``       setup / hold  0.7 / 165.8      0.7 / 165.8      0.7 / 165.8
             ``in_tready``       late / early  547.4 / 462.1    521.3 / 485.9    547.3 / 461.6
output       ``out_tready``      setup / hold  42.5 / 161.1     42.5 / 161.1     42.5 / 161.1
             ``out_tdata[0]``    late / early  442.4 / 378.7    421.9 / 398.7    443.0 / 378.7
             ``out_tlast``       late / early  465.5 / 388.6    443.8 / 409.0    466.0 / 388.6
             ``out_tvalid``      late / early  450.7 / 379.9    429.7 / 399.8    451.2 / 379.8
completion   ``cpl_ready``       setup / hold  -10.4 / 172.0    -10.4 / 172.0    -10.4 / 172.0
             ``cpl_data[63]``    late / early  453.2 / 383.5    432.1 / 403.4    453.7 / 383.3
             ``cpl_valid``       late / early  497.0 / 414.3    474.0 / 436.1    497.7 / 414.3
acknowledge  ``ack_id[15]``      setup / hold  -81.7 / 161.8    -81.7 / 161.8    -81.7 / 161.8
             ``ack_valid``       setup / hold  -75.9 / 161.3    -75.9 / 161.3    -75.9 / 161.3
             ``ack_ready``       late / early  440.2 / 371.4    419.7 / 391.0    440.7 / 371.4
apb          ``apb_psel``        setup / hold  239.9 / 96.2     239.9 / 96.2     239.9 / 96.2
             ``apb_pwdata[31]``  setup / hold  23.7 / 174.0     23.7 / 174.0     23.7 / 174.0
             ``apb_prdata[0]``   late / early  493.3 / 413.3    469.6 / 434.8    493.1 / 413.0
             ``apb_pready``      late / early  506.0 / 424.5    481.4 / 446.4    505.5 / 424.1
scan         ``scan_in[0]``      setup / hold  -114.1 / 195.1   -114.1 / 195.1   -114.1 / 195.1
             ``scan_out[0]``     late / early  500.1 / 424.2    476.8 / 446.2    500.6 / 423.9
===========  ==================  ============  ===============  ===============  ================

FF:

===========  ==================  ============  ===============  ===============  ================
interface    port                arc           flat             model            model, 5% derate
===========  ==================  ============  ===============  ===============  ================
header       ``hdr_data[0]``     setup / hold  -51.3 / 114.6    -51.3 / 114.6    -51.3 / 114.6
             ``hdr_last``        setup / hold  -14.8 / 88.0     -14.8 / 88.0     -14.8 / 88.0
             ``hdr_valid``       setup / hold  20.8 / 108.7     20.8 / 108.7     20.8 / 108.7
             ``hdr_ready``       late / early  299.9 / 263.4    285.8 / 277.2    300.0 / 263.3
payload      ``in_tdata[63]``    setup / hold  2.0 / 77.7       2.0 / 77.8       2.0 / 77.8
             ``in_tkeep[0]``     setup / hold  -19.6 / 95.9     -19.6 / 95.9     -19.6 / 95.9
             ``in_tvalid``       setup / hold  8.9 / 94.3       8.9 / 94.3       8.9 / 94.3
             ``in_tready``       late / early  304.2 / 263.2    289.8 / 276.8    304.2 / 262.9
output       ``out_tready``      setup / hold  10.4 / 107.2     10.4 / 107.2     10.4 / 107.2
             ``out_tdata[0]``    late / early  238.3 / 206.8    227.3 / 217.6    238.6 / 206.8
             ``out_tlast``       late / early  249.6 / 215.5    238.0 / 226.8    249.9 / 215.5
             ``out_tvalid``      late / early  244.9 / 210.8    233.5 / 221.9    245.2 / 210.8
completion   ``cpl_ready``       setup / hold  -13.5 / 114.9    -13.5 / 114.9    -13.5 / 114.9
             ``cpl_data[63]``    late / early  246.4 / 214.6    234.9 / 225.8    246.7 / 214.5
             ``cpl_valid``       late / early  269.1 / 233.0    256.5 / 245.1    269.3 / 232.8
acknowledge  ``ack_id[15]``      setup / hold  -68.8 / 110.1    -68.8 / 110.1    -68.8 / 110.1
             ``ack_valid``       setup / hold  -62.3 / 112.3    -62.3 / 112.3    -62.3 / 112.3
             ``ack_ready``       late / early  240.3 / 206.4    229.2 / 217.3    240.6 / 206.4
apb          ``apb_psel``        setup / hold  95.3 / 71.1      95.3 / 71.1      95.3 / 71.1
             ``apb_pwdata[31]``  setup / hold  -3.3 / 103.7     -3.3 / 103.7     -3.3 / 103.7
             ``apb_prdata[0]``   late / early  262.3 / 227.3    249.7 / 239.1    262.2 / 227.2
             ``apb_pready``      late / early  275.8 / 239.3    262.6 / 251.7    275.7 / 239.1
scan         ``scan_in[0]``      setup / hold  -77.9 / 126.4    -77.9 / 126.4    -77.9 / 126.4
             ``scan_out[0]``     late / early  279.4 / 237.8    266.4 / 250.2    279.7 / 237.7
===========  ==================  ============  ===============  ===============  ================

The setup and hold arcs of the models equal flat timing to 0.1 ps at both
corners, with the block's derates already inside them. The clock-to-output
arcs carry no derate. Read as written, they are 20.5 to 26.1 ps short on the
late side and 19.6 to 23.8 ps long on the early side at SS (11.0 to 14.4 ps
and 10.8 to 13.8 ps at FF), which is optimistic for both setup and hold at
the tile. With the tile's 5% derate on the block's cell as well they come
within 0.7 ps of flat timing at SS and 0.3 ps at FF. Run v1 found the same
on f1 (21 to 25 ps short and 20 to 24 ps long at SS, within 0.6 ps with the
derate), so the integration notes ask for the tile's cell derate on the
block (``-cell_delay``, not ``-cell_check``). A model timed with an ideal
clock also loses the block's insertion delay, which its ``clk`` pin carries
as clock tree arcs. In v1 OpenSTA 3.1.0 gave 179.4 ps for ``hdr_ready`` at
SS with an ideal clock and 513.4 ps with a propagated one.

Two more traps showed up in v1. Sourcing the flow's parasitics script
before extraction rewrites the technology's layer resistances in the session
(V1 from 17.2 to 0.0172 ohm, M2 by a factor of 10\ :sup:`-9`), so the
extraction session reads the layout alone. And the layout tool's extraction
loads the wires about 10% more than OpenROAD's, which sign-off uses. On h3
it gives 154.7 pF against 140.8 pF in run q2 of ``make paths``, whose
extraction equals that of sign-off run sh3, so the SPEF files, the models
and the figures above are that much more loaded than what is signed off.

A timing query outside make, on the hand-off views of v2 at SS, found no
path from a port to an SRAM or from an SRAM to a port in func, and in shift
one from ``rst_n`` to the read enables (``ren_in``) of the two header
SRAMs, as in v1.

What was not run or not checked: the GDS is the flow's merged file, copied
and not merged again. The physical netlist was not compared with the GDS by
LVS. The abstract was read back only by the pin table, with no trial
placement in a tile. Only func has timing models, the arcs and budgets were
compared at SS and FF only, and the hand-off SDC was read back at SS only.
OpenSTA was not run in v2. In v1 it read the SS model and gave the same
``hdr_ready`` arcs as the layout tool, but crashed (segmentation fault) on
the comparison script's path queries, so the tables come from the layout
tool alone. The shift-mode port arcs were not compared.

Sign-off's parasitics
~~~~~~~~~~~~~~~~~~~~~

Runs v1 and v2 gave the tile a SPEF from the layout tool's own
extraction, which holds 154.7 pF of wire capacitance on layout h3, while
sign-off extracts 140.8 pF from the same layout. The models, the SDC
headers and the figures of the integration notes were therefore timed on
wires about 10% more loaded than those signed off. The hand-off SPEF is
now extracted by OpenROAD from the routed DEF, with
``flow/parasitics.tcl`` sourced for the via resistances and the platform's
rules at model 0, as ``make paths`` extracts it. The SDC of each mode, the
timing models and every figure below are made from that SPEF. The
extraction script counts the nets and the capacitance of the file that it
wrote, and fails when there are none.

===  ======  ===============  ===================================
run  layout  commit           hand-off parasitics
===  ======  ===============  ===================================
v2   h3      896db4e          the layout tool's extraction
v3   h3      5b565ce          OpenROAD's, from the DEF
===  ======  ===============  ===================================

Run v3 built the views of layout h3 with ``make handoff``, then ``make
handoff-latency``, ``handoff-budgets``, ``handoff-arcs`` and
``handoff-cases``, one call each, on four threads, with
``HANDOFF_RESULTS`` on the routed results of h3. Every target passed. The
SS extraction ran first on its own and took 68 seconds, and ``make
handoff`` then took 9 minutes 34 seconds for the rest, so the views take
about 10 minutes 42 seconds. The three extractions took 68 to 79 seconds
each, where the layout tool's extraction took 4.9 seconds in v2, and the
SDC sessions 4 minutes 5 seconds (func) and 2 minutes 37 seconds (shift).
The insertion-delay sessions took 7 minutes 43 seconds, the budgets and
arcs 12 seconds and the cases 58 seconds. Other runs shared the machine,
so the times are only a guide. The extraction logs give::

    handoff_extract: .../tunny_aead.SS.spef.new, 119106 nets, 140.77 pF of wire capacitance

The SPEF of each corner was compared with the one of the same corner that
sign-off run sr2 extracted from layout h3. The files are equal line for
line except for line 3, the ``*DATE`` line. Both hold 119,106 nets and
140.77 pF, where the layout tool's file of v2 holds 119,130 nets and
154.67 pF. The netlist, the abstract and the pin table of v3 are byte for
byte those of v2, since the layout is the same.

``make handoff-cases`` has a sixth case, in which the extraction of the
layout without wires used by the path script's case must fail::

    [WARNING RCX-0107] Nothing is extracted out of 107 nets!
    handoff_extract: the layout gives no extracted nets in .../unrouted.spef
    handoff_extract: FAIL
    handoff-cases: 6 passed, 0 failed

The main figures against v2:

===============================================  =================  =================
figure                                           v2                 v3
===============================================  =================  =================
wire capacitance of the hand-off SPEF            154.7 pF           140.8 pF
latest register clock pin at SS                  321.4 ps           322.1 ps
latest SRAM clock pin at SS                      326.2 ps           329.1 ps
mean register arrival at SS                      283.5 ps           283.7 ps
skew over all ``clk`` sinks at SS                96.5 ps            97.6 ps
reference pin from the mean, func                0.2 ps             0.1 ps
reference pin from the mean, shift               1.7 ps             0.8 ps
worst port setup slack at SS                     37.1 ps            39.1 ps
                                                 (completions in)   (completions in)
worst port hold slack at FF                      15.4 ps            16.7 ps
                                                 (headers in)       (headers in)
model against flat, setup and hold               0.1 ps             0.1 ps
model against flat, clock to out with derate     0.7 ps             0.7 ps
``make handoff``                                 7 min 4 s          10 min 42 s
===============================================  =================  =================

The ``clk`` tree arrives up to 2.9 ps later at SS although the wires are
lighter, and ``pclk`` up to 0.9 ps earlier. Sign-off's SPEF holds 1.8%
more resistance than the layout tool's (38.0 against 37.3 Mohm summed over
every segment), which was not traced further. The latest SRAM clock pin
now arrives 7.0 ps after the latest register and 50.9 ps under the 380 ps
limit at SS. In func the reference pins of ``clk`` and ``pclk`` moved to
other registers, and in shift the pin stayed.

The model comparison of v2 was repeated on v3's views. The flat column is
the layout tool's flat timing on the new SPEF, as in v2. The column "flat,
OpenROAD" is the same comparison script timed by OpenROAD on the hand-off
netlist, the new SPEF and the kit's Liberty as ``make paths`` reads it,
which is the timer and parasitics of sign-off. It was run outside make,
from a copy of the script that reads the netlist in place of the database
and takes clock-to-output from the last point of each path, because
OpenSTA's path ends have no arrival property. Times are in ps.

SS:

===========  ==================  ============  ===============  ===============  ===============  ================
interface    port                arc           flat             flat, OpenROAD   model            model, 5% derate
===========  ==================  ============  ===============  ===============  ===============  ================
header       ``hdr_data[0]``     setup / hold  -87.2 / 211.5    -87.2 / 211.4    -87.2 / 211.5    -87.2 / 211.5
             ``hdr_last``        setup / hold  -0.1 / 151.0     -0.2 / 151.0     -0.1 / 151.0     -0.1 / 151.0
             ``hdr_valid``       setup / hold  42.2 / 185.4     42.2 / 185.4     42.2 / 185.4     42.2 / 185.4
             ``hdr_ready``       late / early  539.3 / 455.4    539.5 / 455.5    513.9 / 478.9    539.6 / 455.0
payload      ``in_tdata[63]``    setup / hold  -32.4 / 164.6    -32.5 / 164.7    -32.4 / 164.6    -32.4 / 164.6
             ``in_tkeep[0]``     setup / hold  -44.7 / 171.1    -44.7 / 171.1    -44.7 / 171.1    -44.7 / 171.1
             ``in_tvalid``       setup / hold  -1.6 / 165.6     -1.7 / 165.6     -1.6 / 165.6     -1.6 / 165.6
             ``in_tready``       late / early  542.7 / 458.3    542.7 / 458.2    517.0 / 481.9    542.9 / 457.8
output       ``out_tready``      setup / hold  37.7 / 162.6     37.7 / 162.7     37.8 / 162.6     37.8 / 162.6
             ``out_tdata[0]``    late / early  440.0 / 376.6    439.9 / 376.6    419.2 / 396.4    440.2 / 376.5
             ``out_tlast``       late / early  464.9 / 388.3    464.8 / 388.3    443.3 / 408.7    465.5 / 388.2
             ``out_tvalid``      late / early  450.8 / 379.7    450.8 / 379.7    429.3 / 399.4    450.7 / 379.4
completion   ``cpl_ready``       setup / hold  -12.7 / 173.3    -12.8 / 173.3    -12.7 / 173.3    -12.7 / 173.3
             ``cpl_data[63]``    late / early  450.6 / 381.5    450.6 / 381.5    429.2 / 401.3    450.6 / 381.2
             ``cpl_valid``       late / early  495.3 / 413.0    495.3 / 413.0    472.4 / 434.7    496.0 / 413.0
acknowledge  ``ack_id[15]``      setup / hold  -83.4 / 163.8    -83.5 / 163.8    -83.4 / 163.8    -83.4 / 163.8
             ``ack_valid``       setup / hold  -77.7 / 163.1    -77.7 / 163.2    -77.7 / 163.1    -77.7 / 163.1
             ``ack_ready``       late / early  438.8 / 370.2    438.8 / 370.3    418.1 / 389.7    439.0 / 370.2
apb          ``apb_psel``        setup / hold  232.2 / 95.5     231.9 / 90.4     232.2 / 95.5     232.2 / 95.5
             ``apb_pwdata[31]``  setup / hold  19.2 / 174.7     19.3 / 175.5     19.2 / 174.7     19.2 / 174.7
             ``apb_prdata[0]``   late / early  487.5 / 408.4    488.2 / 408.1    464.3 / 429.4    487.5 / 408.0
             ``apb_pready``      late / early  497.8 / 417.9    498.5 / 417.5    473.8 / 439.5    497.5 / 417.6
scan         ``scan_in[0]``      setup / hold  -108.9 / 190.6   -109.0 / 190.7   -108.9 / 190.6   -108.9 / 190.6
             ``scan_out[0]``     late / early  496.2 / 420.8    496.1 / 420.7    473.0 / 442.7    496.7 / 420.5
===========  ==================  ============  ===============  ===============  ===============  ================

FF:

===========  ==================  ============  ===============  ===============  ===============  ================
interface    port                arc           flat             flat, OpenROAD   model            model, 5% derate
===========  ==================  ============  ===============  ===============  ===============  ================
header       ``hdr_data[0]``     setup / hold  -51.8 / 113.9    -51.7 / 113.8    -51.8 / 113.9    -51.8 / 113.9
             ``hdr_last``        setup / hold  -14.1 / 86.5     -14.0 / 86.3     -14.1 / 86.5     -14.1 / 86.5
             ``hdr_valid``       setup / hold  23.9 / 107.5     23.9 / 107.5     23.9 / 107.5     23.9 / 107.5
             ``hdr_ready``       late / early  298.7 / 262.5    298.6 / 262.5    284.7 / 276.1    298.9 / 262.3
payload      ``in_tdata[63]``    setup / hold  -4.4 / 83.0      -4.4 / 82.9      -4.5 / 83.0      -4.5 / 83.0
             ``in_tkeep[0]``     setup / hold  -23.5 / 99.1     -23.4 / 99.0     -23.5 / 99.1     -23.5 / 99.1
             ``in_tvalid``       setup / hold  7.8 / 94.5       7.7 / 94.4       7.8 / 94.5       7.8 / 94.5
             ``in_tready``       late / early  302.7 / 261.7    302.5 / 261.5    288.4 / 275.2    302.8 / 261.4
output       ``out_tready``      setup / hold  8.1 / 108.5      8.1 / 108.5      8.1 / 108.5      8.1 / 108.5
             ``out_tdata[0]``    late / early  238.1 / 206.6    238.1 / 206.6    226.9 / 217.5    238.3 / 206.6
             ``out_tlast``       late / early  250.3 / 216.2    250.3 / 216.2    238.5 / 227.6    250.4 / 216.2
             ``out_tvalid``      late / early  245.8 / 211.5    245.8 / 211.5    234.1 / 222.5    245.8 / 211.3
completion   ``cpl_ready``       setup / hold  -15.0 / 116.3    -14.9 / 116.3    -15.0 / 116.3    -15.0 / 116.3
             ``cpl_data[63]``    late / early  246.0 / 214.3    246.0 / 214.2    234.4 / 225.5    246.1 / 214.2
             ``cpl_valid``       late / early  269.2 / 233.0    269.1 / 233.0    256.6 / 245.1    269.4 / 232.9
acknowledge  ``ack_id[15]``      setup / hold  -70.3 / 111.5    -70.3 / 111.5    -70.2 / 111.5    -70.2 / 111.5
             ``ack_valid``       setup / hold  -63.9 / 113.7    -63.9 / 113.7    -63.9 / 113.7    -63.9 / 113.7
             ``ack_ready``       late / early  240.6 / 206.6    240.6 / 206.6    229.3 / 217.5    240.7 / 206.6
apb          ``apb_psel``        setup / hold  92.2 / 70.4      92.1 / 68.2      92.2 / 70.4      92.2 / 70.4
             ``apb_pwdata[31]``  setup / hold  -5.7 / 104.8     -5.6 / 105.1     -5.7 / 104.8     -5.7 / 104.8
             ``apb_prdata[0]``   late / early  261.5 / 226.8    261.8 / 226.7    249.0 / 238.6    261.5 / 226.7
             ``apb_pready``      late / early  273.1 / 237.1    273.4 / 236.9    260.1 / 249.4    273.1 / 236.9
scan         ``scan_in[0]``      setup / hold  -74.0 / 123.0    -74.0 / 122.9    -74.0 / 123.0    -74.0 / 123.0
             ``scan_out[0]``     late / early  277.8 / 236.4    277.8 / 236.3    264.9 / 248.7    278.1 / 236.3
===========  ==================  ============  ===============  ===============  ===============  ================

The setup and hold arcs of the models equal the layout tool's flat timing
to 0.1 ps at both corners, as in v2. The clock-to-output arcs as written
are 20.7 to 25.7 ps short on the late side and 19.5 to 23.6 ps long on the
early side at SS (11.2 to 14.3 ps and 10.9 to 13.6 ps at FF), and with the
tile's 5% cell derate they come within 0.7 ps of flat timing at SS and 0.3
ps at FF. So the integration notes' rule for the tile's derate stands. On
the new SPEF the layout tool's flat figures moved from v2 by up to 8.2 ps
on setup and hold arcs (the setup of ``in_tdata[63]`` at SS) and by up to
8.2 ps on clock-to-output (``apb_pready`` at SS, earlier).

OpenROAD's flat timing agrees with the layout tool's to 0.2 ps on every
port of the ``clk`` interfaces at both corners. The APB ports differ by
more. At SS the hold of ``apb_psel`` is 90.4 ps in OpenROAD against 95.5
ps in the layout tool and the model (68.2 against 70.4 ps at FF), so the
model asks the tile for more hold there than sign-off's timer would. The
hold of ``apb_pwdata[31]`` is 0.8 ps longer in OpenROAD at SS, and the
clock-to-output of ``apb_prdata[0]`` and ``apb_pready`` is 0.7 ps later,
so the derated model is up to 1.0 ps short of OpenROAD's flat timing
there. A second OpenROAD session at SS with the kit's Liberty read
unchanged gave the same APB figures, so the difference lies between the
two timers. It was not traced further.

The first OpenROAD session crashed with a segmentation fault, as OpenSTA
did in v1. The comparison script read the setup path end after the hold
search had freed it. It now reads each value before the next search, and
``make handoff-arcs`` gave the same report with the changed script.

The hand-off reads its layout from ``HANDOFF_RESULTS`` (by default the
flow's base results) and its DEF from ``HANDOFF_DEF`` (by default
``6_final.def`` in that folder), and writes to ``HANDOFF_DIR`` and
``HANDOFF_WORK``, so the views of another layout with the same file names
are made by setting those variables.

What was not run or not checked in v3: the SRAM port query of v2 was not
repeated. The GDS is the flow's merged file, copied as before, with no LVS
of the physical netlist and no trial placement of the abstract. Only func
has timing models, the arcs and budgets were compared at SS and FF only,
and the shift-mode port arcs were not compared. The OpenROAD column comes
from a copy of the script outside the project, and the APB difference
between the two timers is not explained. ``make ci-handoff`` as a whole
was not run, only its hand-off targets.

Views of release 1.1 (run v4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run v4 built the views of the ECO's layout x2 with ``make handoff-eco``
(``make handoff``, ``handoff-latency``, ``handoff-budgets`` and
``handoff-arcs`` with ``HANDOFF_RESULTS`` on the ``eco`` variant of the
flow's results), then ``make handoff-cases`` on them, with the hand-off
scripts of commit 5b565ce, whose one extraction serves all three corners (run
v3 was made on a working tree that extracted each corner apart, and its three
SPEFs were equal). Every
target passed, in 18 minutes 51 seconds on four threads beside a sign-off
run. The SPEF holds 141.23 pF on 119,174 nets and equals the SPEF of sign-off
run sx3 on x2 line for line after the date.

===============================================  =================  =================
figure                                           v3 (h3)            v4 (x2)
===============================================  =================  =================
wire capacitance of the hand-off SPEF            140.8 pF           141.2 pF
latest register clock pin at SS                  322.1 ps           322.2 ps
latest SRAM clock pin at SS                      329.1 ps           329.2 ps
skew over all ``clk`` sinks at SS                97.6 ps            97.6 ps
worst port setup slack at SS                     39.1 ps            39.1 ps
                                                 (completions in)   (completions in)
worst port hold slack at FF                      16.7 ps            16.7 ps
                                                 (headers in)       (headers in)
model against flat, setup and hold               0.1 ps             0.1 ps
model against flat, clock to out with derate     0.7 ps             0.7 ps
===============================================  =================  =================

The ECO touches no port path, so the budgets and arcs are those of v3. The
integration notes give v4's figures as those of release 1.1.


Repeated views (run v6)
~~~~~~~~~~~~~~~~~~~~~~~

The views of runs cr1 and cr2 on lp3 differed in the order of the two
``set_timing_derate`` lines of the 256x64 SRAM, which cr2 wrote ahead of the
256x128 SRAM's in both constraint files::

    cr1 func.sdc 1505: set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    cr2 func.sdc 1505: set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

``write_sdc`` writes the derates of lib cells in the order of the cells'
addresses in memory. Every memory view is read once for each corner, so the
session holds nine memory cells, and the hand-off script keeps the first of
three equal lines. A session that read the hand-off libraries and the
netlist, set the two derates of each memory and printed the cells' addresses
wrote them in rising address order. Adding an unused environment variable of
3,000 characters moved the 256x128 SRAM from third to second place. The
heap's history follows the session's environment and paths, so a rebuild in
one clone repeats its order while another clone need not.

The hand-off script now sorts the derate commands by their objects, and by
the command text for one object, and writes them where the first one stood.
Derates on different objects do not interact, so the constraints mean what
they meant. The header names the netlist by its file name alone, because it
named the build folder, which differs between two builds in two folders.

Run v6 built the views of lp3 twice with ``make handoff`` at four threads,
in the work tree and then in a clean clone of the branch at 80d585a in
another folder, in 453 s and 468 s. ``make handoff-repeat`` compared the two
in 1.3 s::

    compare_views: 13 files equal apart from the dates of SPEF and GDS

On a copy of v6's views with the 256x128 lines moved behind the 256x64 ones,
as cr2 had them, the comparison failed::

    compare_views: tunny_aead.func.sdc line 1505 differs
    compare_views: FAIL 1 of 13 files differ

Compared the same way, cr1 and cr2 fail on both constraint files. Their GDS
files, which the flow wrote in each run, differ only in the records' times,
and the comparison took 9.6 s there.

=================================  ====================  ====================
views                              cr1 against cr2       v6, tree against
                                                         clone
=================================  ====================  ====================
constraints of func and shift      derate order differs  equal
SPEF of SS, TT and FF              ``*DATE`` line        ``*DATE`` line
GDS                                record times          equal
Liberty, LEF, netlists, pin table  equal                 equal
=================================  ====================  ====================

The constraint files of v6 equal cr1's apart from the header's netlist. The
SPEF's date is written by the extraction and the GDS times by the flow's
merge. Both are left as they are and allowed by the comparison. Both builds
of v6 ran in one environment apart from their folders, so v6 shows that the
sorted order repeats, and the old order was not rebuilt in them.

CI does not run the comparison, because it needs a second build of the
views, about 450 s at four threads (292 s as two jobs, run hj1). Only the
two constraint files carried the fault, and rebuilding those alone would
take about 390 s serially (cr1's 233 s for func and 155 s for shift). The
comparison's own four cases run in CI's hand-off step in under a second.
