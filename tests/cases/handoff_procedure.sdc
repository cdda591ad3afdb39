create_clock -name clk -period 690.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 280.0000 -max {*}[at_mean_arrival clk] [get_ports {hdr_valid}]
set_input_delay 0.0000 -min {*}[at_mean_arrival clk] [get_ports {hdr_valid}]
