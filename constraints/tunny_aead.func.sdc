# core clock
set core_period 640
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name pclk -period 4000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: the APB clock mux passes pclk
set_case_analysis 0 [get_ports scan_mode]

# functional mode: flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

set apb_clock pclk
source constraints/tunny_aead.common.sdc

# scan chains carry no data in this mode; their ports keep the budget of the tile's other ports
set_input_delay -max 280 {*}$core $scan_inputs
set_input_delay -min 0 {*}$core $scan_inputs
set_output_delay -max 280 {*}$core $scan_outputs
set_output_delay -min 0 {*}$core $scan_outputs

# resets
set_input_delay 0 {*}$core [get_ports rst_n]
set_input_delay 0 {*}$apb [get_ports presetn]

# rst_n and presetn are asynchronous and enter through two-flop synchronizers, so only the wire to the first stage is bounded.
# the bound ends at clocked pins, so that it leaves out the scan bypass gates that scan_mode holds, whose number changes with each synthesis
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}] -to [get_clocks {clk pclk}]

# a synchronizer's first stage has no hold relation to an asynchronous reset input
set_false_path -hold -from [get_ports {rst_n presetn}] -to [get_clocks {clk pclk}]

# the key-load acknowledgment and the error counters in Gray code cross to pclk through two-flop synchronizers, bounded to one core period.
# the bounds and cuts between the clocks also take the few scan links from one domain to the other, which carry no data while scan_en is low and are timed in shift
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# the key-load request crosses to clk through a two-flop synchronizer, and the command and key words that it holds stable are bounded with it to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# clk and pclk are asynchronous, so their crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# clk and pclk are asynchronous, so their crossings have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
