rtl/tunny_clock_gate.sv
rtl/tunny_sync.sv
rtl/tunny_sram_256x128.sv
rtl/tunny_session_table.sv
tb/fakeram_256x128.sv
tests/unit/session_tb.sv
