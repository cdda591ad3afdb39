set sdc $::env(SDC)
set channel [open $sdc]
set text [read $channel]
close $channel

# plain SDC only: known commands, object queries, no variables, no sourced files
set commands {create_clock create_generated_clock current_design set_case_analysis set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_input_delay
    set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
    set_multicycle_path set_output_delay set_propagated_clock set_timing_derate}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list all_inputs all_outputs all_clocks}
set faults {}
set command ""
set number 0
set start 0
foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
        if {[string match "#*" [string trim $line]]} continue
        set start $number
    }
    append command $line \n
    if {![info complete $command] || [string match {*\\} $line]} continue
    set words [string trim $command]
    set command ""
    if {$words eq ""} continue
    set name [lindex [split $words " \t\n\\"] 0]
    if {$name ni $commands} {
        lappend faults "line $start: $name is no SDC command"
    }
    regsub -all {\{[^\{\}]*\}} $words {} bare
    if {[string first "\$" $bare] >= 0} {
        lappend faults "line $start: a variable is substituted"
    }
    foreach {match query} [regexp -all -inline {\[\s*([A-Za-z_:]+)[\s\]]} $bare] {
        if {$query ni $queries} {
            lappend faults "line $start: \[$query\] is no object query"
        }
    }
}
if {$command ne ""} {
    lappend faults "line $start: command not closed at the end of the file"
}
if {[llength $faults] > 0} {
    puts "handoff_sdc_check: $sdc is not plain SDC"
    foreach fault [lrange $faults 0 9] {
        puts "  $fault"
    }
    puts "handoff_sdc_check: FAIL, [llength $faults] faults"
    exit 1
}

# read back in a session that holds none of the sign-off procedures
foreach procedure {at_mean_arrival mean_clock_arrival} {
    if {[info commands $procedure] ne ""} {
        puts "handoff_sdc_check: FAIL, the session already defines $procedure"
        exit 1
    }
}
foreach liberty $::env(LIBERTY_FILES) {
    read_liberty $liberty
}
read_db $::env(DESIGN_DB)
puts "handoff_sdc_check: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
    puts "handoff_sdc_check: FAIL, $message"
    exit 1
}
puts "handoff_sdc_check: read, [llength [all_clocks]] clocks"
