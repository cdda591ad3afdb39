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
    flush $::report
}

proc stop {line} {
    note "FAIL $line"
    close $::report
    utl::error FLW 914 "eco: $line"
}

proc ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

# sign-off's extraction, in a session of its own
# openroad can't read this database, so the layout goes out as DEF and its parasitics come back as SPEF.
set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(LIBERTY_FILES) $::env(SLOW_LIB_FILES)
set ::env(SET_RC_TCL) $::env(LAYER_PARASITICS_FILE)
set ::env(EXTRACTION_RULES) $::env(RCX_RULES)
set ::env(DEF) $::env(OBJECTS_DIR)/5_eco.def
set ::env(SPEF) $::env(OBJECTS_DIR)/5_eco.spef

proc extract {stem} {
    set log $::env(OBJECTS_DIR)/5_eco_$stem.extract.log
    file delete $::env(SPEF)
    write_def $::env(DEF)
    if {[catch {exec {*}$::env(ECO_EXTRACT_EXE) -threads $::env(NUM_CORES) $::env(ECO_EXTRACT_TCL) > $log 2>@1} message]} {
        stop "extraction $stem failed ($message), see $log"
    }
    if {![file exists $::env(SPEF)]} {
        stop "extraction $stem wrote no $::env(SPEF), see $log"
    }
    if {[file size $::env(SPEF)] == 0} {
        stop "extraction $stem wrote an empty $::env(SPEF), see $log"
    }
    set routed 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set file [open $::env(SPEF)]
    set nets [regexp -all -line {^\*D_NET } [read $file]]
    close $file
    if {$nets != $routed} {
        stop "extraction $stem gives $nets nets in $::env(SPEF), the layout has $routed routed nets"
    }
    note "extraction $stem: $nets nets"
}

# each scene reads the SPEF by its own name, since one read for all corners put fast-corner hold about 5 ps high
proc annotate {} {
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $::env(SPEF)
    }
}

# slack of both modes at each corner, and the repairs that they ask for
proc judge {when} {
    set needs {}
    set ::misses {}
    set margin $::env(ROUTED_HOLD_MARGIN)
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
            if {$setup < 0} {
                lappend needs setup
                lappend ::misses "$mode $corner setup [ps $setup] ps"
            }
            if {$short > 0} {
                lappend needs hold
            }
            if {$hold < 0} {
                lappend ::misses "$mode $corner hold [ps $hold] ps"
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
proc repair_round {round needs} {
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
        repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$options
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
    note "round $round: $inserted inserted, $resized resized, $moved moved, $removed removed"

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
            stop "round $round changed clock net $name"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr wires
        }
    }
    note "round $round: wires removed from $wires of [llength [lsort -unique $touched]] touched nets"
    global_route -end_incremental

    set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set violations [regexp -all -line {^\s*violation type:} [read [set file [open $drc_report]]]]
    close $file
    note "round $round: $violations router violations"
    if {$violations > 0} {
        stop "$violations router violations after round $round, see $drc_report"
    }
    if {![design_is_routed]} {
        stop "unrouted nets after round $round"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    extract round$round
    annotate
}

# parasitics ahead of the constraints
# the SDC picks its port budgets' reference register from the clock arrivals as it is read, and without
# parasitics that pick read port hold at FF 2 ps above sign-off.
set ::clock_tree_built 1
extract before
annotate

# both modes from the start, since the repair serves every scene at one margin
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
annotate
set needs [judge before]

# rounds until the margins hold or the rounds run out
# a repair times its new nets on estimates until they are routed, so a round can leave a few ends short.
set round 0
while {[llength $needs] && $round < $::env(ECO_ROUNDS)} {
    incr round
    repair_round $round $needs
    set needs [judge "round $round"]
}

# a negative slack after the last round stops the stage, while ends that are only short of the margin stand
if {[llength $::misses]} {
    stop "slack below 0 after $round rounds: [join $::misses {, }]"
}
if {[llength $needs]} {
    note "still short of the margins or limits ($needs) after $round rounds, with no slack below 0"
}
if {$round == 0} {
    note "no repair made, 5_route.odb left as it was"
    close $report
    exit
}
close $report
write_db $::env(RESULTS_DIR)/5_route.odb
