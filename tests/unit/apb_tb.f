rtl/tunny_clock_gate.sv
rtl/tunny_sync.sv
rtl/tunny_apb.sv
tests/unit/apb_tb.sv
