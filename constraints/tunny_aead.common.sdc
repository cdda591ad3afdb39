# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memory views are typical only, so they carry twice the derate of the cells
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# their setup and hold checks are typical too, so both grow by 10%; the timer derates a hold check by the early factor
foreach memory {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */$memory]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */$memory]
}

# drivers and loads
set west_inputs [get_ports {hdr_valid hdr_data[*] hdr_last in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]}]
set west_outputs [get_ports {hdr_ready in_tready}]
set east_inputs [get_ports {out_tready ack_valid ack_id[*]}]
set east_outputs [get_ports {out_tvalid out_tdata[*] out_tkeep[*] out_tlast out_tuser[*] ack_ready}]
set completion_input [get_ports cpl_ready]
set completion_outputs [get_ports {cpl_valid cpl_data[*]}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [concat $west_outputs $east_outputs]
set_load 10 [concat $completion_outputs $apb_outputs $scan_outputs]

# budgets count from the mean clock arrival at the registers
if {[info exists ::env(SIGNOFF_HOME)]} {
    set signoff_home $::env(SIGNOFF_HOME)
} else {
    set signoff_command [auto_execok signoff]
    if {[file type $signoff_command] eq "link"} {
        set signoff_command [file readlink $signoff_command]
    }
    set signoff_home [file dirname [file dirname $signoff_command]]
}
source $signoff_home/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival $apb_clock]

# request header and gathered payload
set_input_delay -max 280 {*}$core $west_inputs
set_input_delay -min 0 {*}$core $west_inputs
set_output_delay -max 280 {*}$core $west_outputs
set_output_delay -min 0 {*}$core $west_outputs

# output stream and write acknowledgment
set_input_delay -max 280 {*}$core $east_inputs
set_input_delay -min 0 {*}$core $east_inputs
set_output_delay -max 280 {*}$core $east_outputs
set_output_delay -min 0 {*}$core $east_outputs

# completion
set_input_delay -max 345 {*}$core $completion_input
set_input_delay -min 0 {*}$core $completion_input
set_output_delay -max 345 {*}$core $completion_outputs
set_output_delay -min 0 {*}$core $completion_outputs

# APB
set_input_delay -max 2000 {*}$apb $apb_inputs
set_input_delay -min 0 {*}$apb $apb_inputs
set_output_delay -max 2000 {*}$apb $apb_outputs
set_output_delay -min 0 {*}$apb $apb_outputs
