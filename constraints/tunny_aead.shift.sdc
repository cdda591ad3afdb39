# scan shift clock, which also reaches the APB registers through their clock mux
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# shift mode: the APB clock mux passes clk
set_case_analysis 1 [get_ports scan_mode]

# shift mode: flops and clock gates take the scan path
set_case_analysis 1 [get_ports scan_en]

set apb_clock clk
source constraints/tunny_aead.common.sdc

# scan chains
set_input_delay -max 2000 {*}$core $scan_inputs
set_input_delay -min 0 {*}$core $scan_inputs
set_output_delay -max 2000 {*}$core $scan_outputs
set_output_delay -min 0 {*}$core $scan_outputs

# the reset synchronizers pass the pins straight through in scan mode, so the resets are tester inputs like the scan ports
set_input_delay -max 2000 {*}$core [get_ports {rst_n presetn}]
set_input_delay -min 0 {*}$core [get_ports {rst_n presetn}]
