proc note {line} {
    puts "eco: $line"
    puts $::report $line
    flush $::report
}

proc stop {line} {
    note "FAIL $line"
    close $::report
    utl::error FLW 920 "eco: $line"
}

proc ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

# names as the netlist writes them, escaped as the database keeps them
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc plain {name} {
    string map {\\ {}} $name
}

proc extract {stem} {
    set def $::env(OBJECTS_DIR)/$stem.def
    set spef $::env(OBJECTS_DIR)/$stem.spef
    write_def $def
    set ::env(DEF) $def
    set ::env(SPEF) $spef
    set ::env(LEF_FILES) $::env(ECO_LEF_FILES)
    set ::env(LIBERTY_FILES) $::env(ECO_LIBERTY_FILES)
    set ::env(SET_RC_TCL) $::env(LAYER_PARASITICS_FILE)
    set ::env(EXTRACTION_RULES) $::env(RCX_RULES)
    if {[catch {exec {*}$::env(ECO_EXTRACT_EXE) $::env(ECO_EXTRACT_TCL) > $::env(OBJECTS_DIR)/$stem.extract.log 2>@1} message]} {
        stop "extraction of $stem failed: $message"
    }
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $spef
    }
}

# both modes at one hold margin, since this extraction is sign-off's own
proc judge {when} {
    set needs {}
    set margin $::env(ECO_HOLD_MARGIN)
    note [format "%-8s %-6s %-5s %10s %10s %10s %10s" $when mode corner "setup WNS" "setup TNS" "worst hold" "hold < $margin"]
    foreach mode {func shift} {
        foreach scene [get_scenes -modes $mode] {
            set setup [sta::worst_slack_scene $scene max]
            set hold [sta::worst_slack_scene $scene min]
            set tns [sta::total_negative_slack_scene_cmd $scene max]
            set short [llength [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                -group_path_count 1000000 -endpoint_path_count 1]]
            regsub {^shift_} [get_name $scene] {} corner
            note [format "%-8s %-6s %-5s %10s %10s %10s %10d" $when $mode $corner [ps $setup] [ps $tns] [ps $hold] $short]
            if {[sta::time_sta_ui $setup] < $::env(ECO_SETUP_MARGIN)} {
                lappend needs setup
            }
            if {$short > 0} {
                lappend needs hold
            }
        }
    }
    set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    note "$when: limit violations $limits"
    if {[tcl::mathop::+ {*}[dict values $limits]] > 0} {
        lappend needs design
    }
    lsort -unique $needs
}

# wire length of every routed net, to find the nets that the router changes beside the given ones
proc wire_lengths {} {
    set lengths [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set lengths [$net getName] [$wire getLength]
        }
    }
    return $lengths
}

# reroute the given nets, and only these lose their wires
# the detailed router may still move a neighbour's wires, which are listed, and a clock net among them stops the stage.
proc reroute {names label {clocks {}}} {
    set before [wire_lengths]
    set wires 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK" && $name ni $clocks} {
            stop "$label touched clock net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires
        }
    }
    global_route -end_incremental
    set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [regexp -all -line {^\s*violation type:} [read [set file [open $drc_report]]]]
    close $file
    note "$label: [llength $names] nets to route, wires taken off $wires of them, $violations router violations"
    if {$violations > 0} {
        stop "$violations router violations after $label, see $drc_report"
    }
    if {![design_is_routed]} {
        stop "unrouted nets after $label"
    }
    set asked [dict create]
    foreach name $names {
        dict set asked $name 1
    }
    set moved {}
    dict for {name length} [wire_lengths] {
        if {[dict exists $asked $name] || ![dict exists $before $name] || [dict get $before $name] == $length} {
            continue
        }
        lappend moved $name
        if {[[$::block findNet $name] getSigType] eq "CLOCK" && $name ni $clocks} {
            stop "the router moved the wires of clock net $name in $label"
        }
    }
    note "$label: the router also moved the wires of [llength $moved] other nets, none of them a clock net"
    lappend ::neighbours {*}$moved
}

# every cell with its master, place and orientation, as the base layers hold them
proc base_table {} {
    set table [dict create]
    foreach inst [$::block getInsts] {
        dict set table [plain [$inst getName]] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
