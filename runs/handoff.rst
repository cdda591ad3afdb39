Hand-off views
--------------

Run v1 built the hand-off views of layout f1 (commit 28984ca) with ``make
handoff``: the GDS, the LEF abstract, both netlists, the SPEF and the func
timing model of each corner, and the SDC of each mode. The complete build
took 8 minutes 39 seconds on four threads, most of it in the two SDC
sessions, which load all three corners. The views themselves are listed
in Integration notes, section Views.

The layout tool's ``write_sdc`` leaves out ``set_driving_cell``, so the first
SDC written from the routed database had no drivers at all (0 lines against
294 in the constraints as read). The SDC of each mode is therefore written by
OpenROAD from the hand-off netlist and SPEF, in one session of SS, TT and FF,
so that the reference pin of each budget is the register nearest the mean
arrival at every corner. In shift that pin lies within 0.1 ps of the mean at
each corner, in func within 0.1 ps for ``clk`` and 1.5 ps for ``pclk``. The
file is then read back in the layout tool with none of the sign-off
procedures, and any warning fails the step. ``make handoff-cases`` shows the
check failing on an SDC that still calls ``at_mean_arrival`` and on one that
names a port that does not exist, the SDC writer failing on constraints
whose delays have no reference pin, and the pin table failing on a LEF with a
malformed ``RECT`` and on a pin that lies on no edge::

    handoff_sdc_check: tests/cases/handoff_procedure.sdc is not plain SDC
      line 3: [at_mean_arrival] is no object query
    handoff_sdc: no input or output delay in tests/cases/clock_only.sdc has a reference pin
    pin_table: tests/cases/pin_table_bad.lef line 25: cannot parse 'RECT  0 11.424 0.084 ;'

The timing models were compared with flat timing of the routed block by
``make handoff-arcs``. Both sides take the clock at the ``clk`` or ``pclk``
pin, with no uncertainty, zero input and output delay, no input slew and the
loads of the constraints. Setup and hold are the times before and after the
clock edge at the pin, and clock-to-output is the arrival at the pin. The
model was timed as written and again with the 5% cell derate that the tile
puts on its own cells.

SS:

===========  ==================  ============  =============  =============  ================
interface    port                arc           flat           model          model, 5% derate
===========  ==================  ============  =============  =============  ================
header       ``hdr_data[0]``     setup / hold  -86.8 / 233.0  -86.8 / 233.0  -86.8 / 233.0
             ``hdr_last``        setup / hold  -14.8 / 190.8  -14.8 / 190.8  -14.8 / 190.8
             ``hdr_valid``       setup / hold  13.2 / 165.3   13.2 / 165.3   13.2 / 165.3
             ``hdr_ready``       late / early  538.5 / 465.0  513.3 / 489.4  539.0 / 464.9
payload      ``in_tdata[63]``    setup / hold  -55.7 / 190.6  -55.7 / 190.6  -55.7 / 190.6
             ``in_tkeep[0]``     setup / hold  -59.8 / 190.3  -59.8 / 190.3  -59.8 / 190.3
             ``in_tvalid``       setup / hold  2.8 / 170.1    2.8 / 170.1    2.8 / 170.1
             ``in_tready``       late / early  540.3 / 461.4  514.9 / 485.1  540.6 / 460.8
output       ``out_tready``      setup / hold  56.0 / 190.3   56.0 / 190.3   56.0 / 190.3
             ``out_tdata[0]``    late / early  447.6 / 382.2  426.5 / 402.3  447.8 / 382.2
             ``out_tlast``       late / early  503.1 / 420.9  479.3 / 443.1  503.3 / 420.9
             ``out_tvalid``      late / early  484.4 / 408.3  461.5 / 429.7  484.6 / 408.2
completion   ``cpl_ready``       setup / hold  -5.7 / 188.7   -5.7 / 188.7   -5.7 / 188.7
             ``cpl_data[63]``    late / early  459.5 / 386.7  437.7 / 406.8  459.6 / 386.5
             ``cpl_valid``       late / early  502.5 / 428.7  479.0 / 450.8  503.0 / 428.3
acknowledge  ``ack_id[15]``      setup / hold  -86.3 / 167.3  -86.3 / 167.2  -86.3 / 167.2
             ``ack_valid``       setup / hold  -72.0 / 173.8  -72.0 / 173.8  -72.0 / 173.8
             ``ack_ready``       late / early  464.4 / 394.3  442.5 / 415.0  464.6 / 394.2
apb          ``apb_psel``        setup / hold  226.9 / 88.1   226.9 / 88.1   226.9 / 88.1
             ``apb_pwdata[31]``  setup / hold  123.3 / 93.0   123.3 / 93.0   123.3 / 93.0
             ``apb_prdata[0]``   late / early  485.1 / 408.6  462.0 / 429.9  485.1 / 408.4
             ``apb_pready``      late / early  468.2 / 390.6  446.3 / 410.9  468.6 / 390.3
scan         ``scan_in[0]``      setup / hold  -89.7 / 187.3  -89.7 / 187.3  -89.7 / 187.3
             ``scan_out[0]``     late / early  523.8 / 448.9  498.8 / 472.5  523.7 / 448.9
===========  ==================  ============  =============  =============  ================

FF:

===========  ==================  ============  =============  =============  ================
interface    port                arc           flat           model          model, 5% derate
===========  ==================  ============  =============  =============  ================
header       ``hdr_data[0]``     setup / hold  -60.8 / 134.4  -60.8 / 134.4  -60.8 / 134.4
             ``hdr_last``        setup / hold  -17.9 / 108.8  -17.9 / 108.8  -17.9 / 108.8
             ``hdr_valid``       setup / hold  -1.2 / 100.0   -1.2 / 100.0   -1.2 / 100.0
             ``hdr_ready``       late / early  305.2 / 264.6  290.9 / 278.5  305.4 / 264.6
payload      ``in_tdata[63]``    setup / hold  -14.2 / 93.3   -14.2 / 93.3   -14.2 / 93.3
             ``in_tkeep[0]``     setup / hold  -28.5 / 105.3  -28.5 / 105.3  -28.5 / 105.3
             ``in_tvalid``       setup / hold  11.7 / 87.5    11.7 / 87.6    11.7 / 87.6
             ``in_tready``       late / early  304.0 / 262.8  289.7 / 276.4  304.2 / 262.6
output       ``out_tready``      setup / hold  13.9 / 118.4   13.9 / 118.4   13.9 / 118.4
             ``out_tdata[0]``    late / early  243.7 / 211.4  232.3 / 222.5  243.9 / 211.4
             ``out_tlast``       late / early  266.4 / 230.8  254.0 / 242.9  266.7 / 230.8
             ``out_tvalid``      late / early  259.8 / 224.3  247.8 / 236.0  260.2 / 224.2
completion   ``cpl_ready``       setup / hold  -12.4 / 117.4  -12.4 / 117.4  -12.4 / 117.4
             ``cpl_data[63]``    late / early  251.0 / 216.5  239.3 / 227.7  251.2 / 216.3
             ``cpl_valid``       late / early  271.9 / 235.7  259.2 / 248.0  272.2 / 235.6
acknowledge  ``ack_id[15]``      setup / hold  -70.0 / 113.0  -70.0 / 113.0  -70.0 / 113.0
             ``ack_valid``       setup / hold  -54.0 / 115.2  -54.0 / 115.2  -54.0 / 115.2
             ``ack_ready``       late / early  248.0 / 214.1  236.5 / 225.3  248.3 / 214.0
apb          ``apb_psel``        setup / hold  88.2 / 67.4    88.2 / 67.4    88.2 / 67.4
             ``apb_pwdata[31]``  setup / hold  37.6 / 69.5    37.6 / 69.5    37.6 / 69.5
             ``apb_prdata[0]``   late / early  266.7 / 232.9  254.1 / 245.0  266.8 / 232.8
             ``apb_pready``      late / early  250.0 / 217.8  238.4 / 229.1  250.3 / 217.7
scan         ``scan_in[0]``      setup / hold  -70.0 / 119.1  -70.0 / 119.1  -70.0 / 119.1
             ``scan_out[0]``     late / early  286.2 / 248.9  272.7 / 261.9  286.3 / 248.8
===========  ==================  ============  =============  =============  ================

Times are in ps, at the layout tool's extraction of f1. The setup and hold
arcs of the models equal flat timing to 0.1 ps at both corners, with the
block's derates already inside them. The clock-to-output arcs carry no
derate. Read as written, they are 21 to 25 ps short on the late side and 20
to 24 ps long on the early side at SS (11 to 14 ps either way at FF), which
is optimistic for both setup and hold at the tile. With the tile's 5% derate
on the block's cell as well they come within 0.6 ps of flat timing. The
integration notes therefore ask for the tile's cell derate on the block
(``-cell_delay``, not ``-cell_check``). A model timed with an ideal clock also
loses the block's insertion delay, which its ``clk`` pin carries as clock tree
arcs: OpenSTA 3.1.0 gave 179.4 ps for ``hdr_ready`` at SS with an ideal clock
and 513.4 ps with a propagated one.

Two more traps showed up on the way. Sourcing the flow's parasitics script
before extraction rewrites the technology's layer resistances in the session
(V1 from 17.2 to 0.0172 ohm, M2 by a factor of 10\ :sup:`-9`), so the
extraction session reads the layout alone. And the layout tool's extraction
gives 156.9 pF of wire capacitance, against 142.8 pF in OpenROAD's extraction
of sign-off run sf4 on the same layout, so the SPEF files, the models and the
figures above are about 10% more loaded than what was signed off.

The insertion delays, port budgets and pin table of the integration notes
come from the same run (``make handoff-latency``, ``make handoff-budgets``). A
timing query outside make, on the hand-off views at SS, found no path from a
port to an SRAM or from an SRAM to a port in func, and in shift one from
``rst_n`` to the read enables of the two header SRAMs.

What was not run or not checked: the GDS is the flow's merged file, copied
and not merged again. The physical netlist was not compared with the GDS by
LVS. The abstract was read back only by the pin table, with no trial
placement in a tile. Only func has timing models, and the hand-off SDC was
read back at SS only. OpenSTA 3.1.0 read the SS model and gave the same
``hdr_ready`` arcs as the layout tool, but crashed (segmentation fault) on the
comparison script's path queries, so the tables come from the layout tool
alone. The shift-mode port arcs were not compared.
