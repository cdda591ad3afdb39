rtl/tunny_clock_gate.sv
rtl/tunny_skid.sv
rtl/tunny_queue.sv
rtl/tunny_realign.sv
rtl/tunny_parser.sv
tests/unit/realign_tb.sv
