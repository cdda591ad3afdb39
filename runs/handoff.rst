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
