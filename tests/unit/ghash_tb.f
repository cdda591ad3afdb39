rtl/tunny_clock_gate.sv
rtl/tunny_ghash.sv
tests/unit/ghash_tb.sv
