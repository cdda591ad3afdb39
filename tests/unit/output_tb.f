+define+WITH_RELEASE
rtl/tunny_clock_gate.sv
rtl/tunny_skid.sv
rtl/tunny_sram_256x64.sv
rtl/tunny_release.sv
rtl/tunny_output.sv
tb/fakeram_256x64.sv
tests/unit/output_tb.sv
