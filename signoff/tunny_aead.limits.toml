kind = "block"
kit = "asap7"
cells = 85000

[limits]
ir_drop_pct = 2.17

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "func"
corner = "TT"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.690
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "cpl_*"
modes = ["func"]
input_ns = [0.0, 0.345]
output_ns = [0.0, 0.345]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_enc128_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_dec128_beats_per_kcycle"
min = 990

[[goal]]
figure = "bench_enc256_beats_per_kcycle"
min = 660

[[goal]]
figure = "bench_tag_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
min = 48300
max = 49000
