set limit $::env(ENDPOINT_LIMIT)
set table_file $::env(ENDPOINT_TABLE)

# design, the parasitics of a path report and the mode's constraints
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_def $::env(DEF)
source $::env(SET_RC_TCL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(SPEF)

source [file join [file dirname [info script]] path_read.tcl]

proc is_memory_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        return 0
    }
    return [get_property [get_cells -of_objects $pin] is_memory]
}

# every setup end under the limit, its worst path split into clocks, launch, wires and cells
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
set targets [lmap end $ends { list [$end pin] [$end slack] }]
set table [open $table_file w]
puts $table [join {slack start_unit end_unit start end start_kind end_kind launch capture crpr skew launch_delay launch_cell \
    launch_fanout cells wires stages} \t]
foreach target $targets {
    lassign $target pin search_slack
    set endpoint [get_full_name $pin]
    sta::redirect_string_begin
    report_checks -path_delay max -to $pin -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
    set path [read_path [sta::redirect_string_end]]
    set start [dict get $path start]
    set kinds {}
    foreach name [list $start $endpoint] {
        if {[llength [get_ports -quiet $name]]} {
            lappend kinds port
        } elseif {[is_memory_pin $name] || [is_memory_pin $name/CLK] || [is_memory_pin $name/clk]} {
            lappend kinds memory
        } else {
            lappend kinds register
        }
    }
    set stages [dict get $path stages]
    lassign [lindex $stages 0] first_pin first_cell first_delay
    set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -quiet $first_pin]] -filter "direction==input"]]
    set cells 0.0
    set wires 0.0
    foreach stage $stages {
        set cells [expr {$cells + [lindex $stage 2]}]
        set wires [expr {$wires + [lindex $stage 3]}]
    }
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    if {$capture ne ""} {
        set capture [format %.1f $capture]
    }
    set crpr [dict get $path crpr]
    set skew [expr {$launch eq "" || $capture eq "" ? "" : [format %.1f [expr {$capture + $crpr - $launch}]]}]
    puts $table [join [list [format %.1f [expr {$search_slack * 1e12}]] [unit_of $start] [unit_of $endpoint] $start $endpoint \
        {*}$kinds $launch $capture $crpr $skew $first_delay $first_cell $fanout [format %.1f $cells] [format %.1f $wires] \
        [llength $stages]] \t]
}
close $table
puts "endpoint_table: [llength $targets] setup ends under $limit ps in $table_file"
if {[llength $targets] == 0} {
    puts "endpoint_table: FAIL no setup end under the limit"
    exit 1
}
