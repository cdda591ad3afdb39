rtl/tunny_clock_gate.sv
rtl/tunny_tag.sv
tests/unit/tag_tb.sv
