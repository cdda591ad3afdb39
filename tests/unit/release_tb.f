rtl/tunny_clock_gate.sv
rtl/tunny_sram_256x64.sv
rtl/tunny_release.sv
tb/fakeram_256x64.sv
tests/unit/release_tb.sv
