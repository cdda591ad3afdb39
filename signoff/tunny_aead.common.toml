[[mode]]
name = "func"
sdc = ["constraints/tunny_aead.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tunny_aead.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# ports that the specification leaves without a budget: clocks and resets, and in shift the functional ports
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers pass the pins straight through, and the tester drives them as static inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.load_req", "u_session.load_ack", "u_orderer.g_counter*.gray*"]
reason = "key-load request and acknowledgment levels; error counters in Gray code, which change one bit at a time"

[[crossing]]
scheme = "qualified"
from = ["u_apb.load_session*", "u_apb.load_key_len*", "u_apb.load_destroy", "u_apb.g_key*.key_word*"]
reason = "load command and key words, held by the APB side while its request is high and captured when the synchronized request rises"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "hdr_data[106]", "hdr_data[107]", "hdr_data[108]", "hdr_data[109]", "hdr_data[110]", "hdr_data[111]", "hdr_data[112]", "hdr_data[113]", "hdr_data[114]", "hdr_data[115]", "hdr_data[116]", "hdr_data[117]", "hdr_data[118]", "hdr_data[119]", "hdr_data[120]", "hdr_data[121]", "hdr_data[122]", "hdr_data[123]", "hdr_data[124]", "hdr_data[125]", "hdr_data[126]", "hdr_data[127]"]
reason = "reserved header bits 127:106 and the byte offset of the word-aligned APB address, which the interface ignores"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"

[power]
workload = "test=workload"
