rtl/tunny_clock_gate.sv
rtl/tunny_aes_sbox.sv
rtl/tunny_aes_round.sv
rtl/tunny_aes_ring.sv
rtl/tunny_key_expand.sv
rtl/tunny_queue.sv
rtl/tunny_keystream.sv
tests/unit/keystream_tb.sv
