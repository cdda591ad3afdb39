rtl/tunny_clock_gate.sv
rtl/tunny_sync.sv
rtl/tunny_skid.sv
rtl/tunny_queue.sv
rtl/tunny_sram_64x64.sv
rtl/tunny_orderer.sv
rtl/tunny_apb.sv
tb/fakeregfile_64x64.sv
tests/unit/counters_tb.sv
