rtl/tunny_clock_gate.sv
rtl/tunny_skid.sv
rtl/tunny_queue.sv
rtl/tunny_combiner.sv
tests/unit/combiner_tb.sv
