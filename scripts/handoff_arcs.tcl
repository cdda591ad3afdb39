if {$::env(VIEW) in {model derated}} {
    read_liberty $::env(MODEL_LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design $::env(DESIGN)_model_top
} else {
    foreach liberty $::env(LIBERTY_FILES) {
        read_liberty $liberty
    }
    read_db $::env(DESIGN_DB)
    read_spef $::env(SPEF)
}

# clocks, case analysis and loads of the hand-off view, and for derated the 5% derate that a tile puts on every cell
set keep {create_clock set_propagated_clock set_case_analysis set_load}
if {$::env(VIEW) in {flat derated}} {
    lappend keep set_timing_derate
}
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set subset [open $::env(WORK_SDC) w]
set command ""
foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command] || [string match {*\\} $line]} continue
    set memory [string match "*get_lib_cells*" $command]
    if {[lindex [split [string trim $command] " \t\n\\"] 0] in $keep && !($memory && $::env(VIEW) eq "derated")} {
        puts -nonewline $subset $command
    }
    set command ""
}
close $subset
read_sdc $::env(WORK_SDC)

# port arcs against the clock at the clk or pclk pin, with no uncertainty and no outside delay
set samples {
    header      clk  {hdr_valid hdr_data[0] hdr_last}   {hdr_ready}
    payload     clk  {in_tvalid in_tdata[63] in_tkeep[0]} {in_tready}
    output      clk  {out_tready}                       {out_tvalid out_tdata[0] out_tlast}
    completion  clk  {cpl_ready}                        {cpl_valid cpl_data[63]}
    acknowledge clk  {ack_valid ack_id[15]}             {ack_ready}
    apb         pclk {apb_psel apb_pwdata[31]}          {apb_prdata[0] apb_pready}
    scan        clk  {scan_in[0]}                       {scan_out[0]}
}
foreach {interface clock inputs outputs} $samples {
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

# a search frees the path ends of the one before, so each value is read before the next search
proc worst_path {option port delay property} {
    set path [lindex [find_timing_paths $option [get_ports $port] -path_delay $delay] 0]
    if {$path eq ""} {
        error "handoff_arcs: no register path [string trimleft $option -] $port"
    }
    return [get_property $path $property]
}

puts [format "%-8s %-7s %-12s %-14s %-13s %9s %9s" view corner interface port arc late early]
foreach {interface clock inputs outputs} $samples {
    set period [get_property [get_clocks $clock] period]
    foreach port $inputs {
        set setup [expr {$period - [worst_path -from $port max slack]}]
        set hold [expr {-[worst_path -from $port min slack]}]
        puts [format "%-8s %-7s %-12s %-14s %-13s %9.1f %9.1f" $::env(VIEW) $::env(CORNER) $interface $port "setup, hold" $setup $hold]
    }
    foreach port $outputs {
        set late [worst_path -to $port max arrival]
        set early [worst_path -to $port min arrival]
        puts [format "%-8s %-7s %-12s %-14s %-13s %9.1f %9.1f" $::env(VIEW) $::env(CORNER) $interface $port "clock to out" $late $early]
    }
}
