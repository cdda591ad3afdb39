define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

set report [open $::env(REPORTS_DIR)/5_eco.rpt w]
proc note {line} {
    puts "eco: $line"
    puts $::report $line
}

proc ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

# extracted parasitics for every scene
# each scene reads the SPEF by its own name, since one read for all corners put fast-corner hold about 5 ps high.
set spef $::env(OBJECTS_DIR)/5_eco.spef
define_process_corner -ext_model_index 0 X
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::spef
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $::spef
    }
}

# slack of one mode at each corner, and the repairs that it asks for
proc judge {mode margin when} {
    set needs {}
    note [format "%-8s %-6s %-5s %10s %10s %10s %12s" $when $mode corner "setup WNS" "setup TNS" "worst hold" "hold < $margin"]
    foreach scene [get_scenes -modes $mode] {
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        set short [llength [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
            -group_path_count 1000000 -endpoint_path_count 1]]
        regsub {^shift_} [get_name $scene] {} corner
        note [format "%-8s %-6s %-5s %10s %10s %10s %12d" $when $mode $corner [ps $setup] [ps $tns] [ps $hold] $short]
        if {$setup < 0} {
            lappend needs setup
        }
        if {$short > 0} {
            lappend needs hold
        }
    }
    set limits [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    note "$when $mode: limit violations $limits"
    if {[tcl::mathop::+ {*}[dict values $limits]] > 0} {
        lappend needs design
    }
    lsort -unique $needs
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

# one round of repair on the routed design, rerouted in place
# only the changed cells are legalized, the rest is locked, and only their nets lose their wires.
proc repair_round {mode margin needs} {
    remove_fillers
    global_route -start_incremental
    set before [cell_state]

    if {"design" in $needs} {
        repair_design
    }
    if {"setup" in $needs} {
        repair_timing -setup -setup_margin 0
    }
    if {"hold" in $needs} {
        # hold buffers from LVT and RVT only, which give more delay for their area and keep the SLVT share
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
        set options {}
        if {[info exists ::env(ECO_HOLD_REPAIR_ARGS)]} {
            set options $::env(ECO_HOLD_REPAIR_ARGS)
        }
        repair_timing -hold -hold_margin $margin {*}$options
        reset_dont_use
        set_dont_use $::env(DONT_USE_CELLS)
    }

    set changed {}
    set inserted 0
    set resized 0
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            incr inserted
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
            incr moved
        } else {
            continue
        }
        lappend changed $inst
        set is_changed($name) 1
    }
    set removed 0
    set touched {}
    dict for {name state} $before {
        if {[$::block findInst $name] eq "NULL"} {
            incr removed
            lappend touched {*}[lindex $state 2]
        }
    }
    note "$mode round: $inserted inserted, $resized resized, $moved moved, $removed removed"

    # legalize the changed cells alone
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_changed([$inst getName])]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend touched [$net getName]
            }
        }
    }
    set wires 0
    foreach name [lsort -unique $touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            utl::error FLW 911 "eco: the repair changed clock net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires
        }
    }
    note "$mode round: wires removed from $wires of [llength [lsort -unique $touched]] touched nets"
    global_route -end_incremental

    set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [regexp -all -line {^\s*violation type:} [read [set file [open $drc_report]]]]
    close $file
    note "$mode round: $violations router violations"
    if {$violations > 0} {
        utl::error FLW 912 "eco: $violations router violations after the $mode round, see $drc_report"
    }
    if {![design_is_routed]} {
        utl::error FLW 913 "eco: unrouted nets after the $mode round"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract
}

# rounds of one mode, until its margins hold or the rounds run out
# new nets are timed on estimates until they are routed, so a round can leave a few ends short.
proc close_mode {mode margin} {
    set needs [judge $mode $margin before]
    set round 0
    while {[llength $needs] && $round < $::env(ECO_ROUNDS)} {
        incr round
        repair_round $mode $margin $needs
        set needs [judge $mode $margin "round $round"]
    }
    if {[llength $needs]} {
        note "$mode still needs $needs repair after $round rounds"
    }
    return $round
}

# func at its own margin first, with shift unseen, since the repair serves every scene at one margin
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
extract
set rounds [close_mode func $::env(HOLD_SLACK_MARGIN)]

# shift joins, and both modes are held to shift's margin
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    read_spef -corner shift_$corner $spef
}
incr rounds [close_mode shift $::env(SHIFT_HOLD_MARGIN)]

if {$rounds == 0} {
    note "nothing to repair: setup, hold margins and limits met in both modes, 5_route.odb left as it was"
    close $report
    exit
}

judge func $::env(HOLD_SLACK_MARGIN) after
judge shift $::env(SHIFT_HOLD_MARGIN) after
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
