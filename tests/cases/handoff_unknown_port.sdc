create_clock -name clk -period 690.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 280.0000 -clock [get_clocks {clk}] -max [get_ports {hdr_vaild}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min [get_ports {hdr_vaild}]
