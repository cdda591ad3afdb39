define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(ECO_START_DB)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]

source [file join [file dirname [info script]] eco_procs.tcl]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

# the patch from the patched netlist
set registers {}
set cells {}
set leaves [dict create]
set expected_dead {}
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        register {
            lappend registers [lrange $line 1 3]
        }
        cell {
            lappend cells [lrange $line 1 3]
        }
        leaf {
            dict set leaves [lindex $line 1] [lindex $line 2]
        }
        dead {
            lappend expected_dead [lindex $line 1]
        }
        default {
            stop "cannot read this line of $::env(ECO_CONES): $line"
        }
    }
}
close $file
note "patch: [llength $registers] registers, [llength $cells] new cells, [dict size $leaves] routed nets feed them"
if {[llength $registers] == 0} {
    stop "the patch names no register"
}

# every changed register and every feeding net must be in the routed design
foreach entry $registers {
    set name [lindex $entry 0]
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        stop "changed register $name has no register of that name in the routed design"
    }
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        stop "$name is a [[$inst getMaster] getName] in the routed design, not a register"
    }
    if {[$inst findITerm [lindex $entry 1]] eq "NULL"} {
        stop "register $name has no pin [lindex $entry 1]"
    }
}
dict for {local name} $leaves {
    if {[find_net $name] eq "NULL"} {
        stop "net $name, which feeds the new logic as $local, is not in the routed design"
    }
}

# timing on sign-off's extraction
# the layout goes out as DEF, is extracted as sign-off extracts it, and comes back as SPEF for every scene.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

extract eco_before
judge before

# fill cells leave the rows, and come back where no new cell stands
set fill_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern $::env(FILL_CELLS) {
            if {[string match $pattern [$master getName]]} {
                lappend fill_masters [$master getName]
            }
        }
    }
}
if {[llength $fill_masters] == 0} {
    stop "no fill cell matches $::env(FILL_CELLS)"
}
proc take_fill {} {
    set fill {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $::fill_masters [$master getName]] >= 0} {
            lappend fill [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

proc put_fill {fill new_insts round} {
    set taken {}
    foreach inst $new_insts {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    foreach entry $fill {
        lassign $entry name master x y orient status
        set x_max [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $x_max} {
                    set clear 0
                    break
                }
            }
        }
        if {$clear} {
            set inst [odb::dbInst_create $::block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus $status
            incr restored
        }
    }
    set before [llength [$::block getInsts]]
    filler_placement -prefix ECO_FILL_${round}_ $::env(FILL_CELLS)
    set added [expr {[llength [$::block getInsts]] - $before}]
    check_placement
    note "fill: [llength $fill] fill cells taken out, $restored put back in place, [expr {[llength $fill] - $restored}] under new cells, $added new ones in the gaps"
    global_connect
}

# legalize the given cells, every other cell locked where it stands
proc legalize {insts} {
    array set moving {}
    foreach inst $insts {
        set moving([$inst getName]) 1
    }
    set locked {}
    set places {}
    foreach inst [$::block getInsts] {
        if {[info exists moving([$inst getName])]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
        lappend places [list $inst {*}[$inst getLocation]]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved 0
    foreach entry $places {
        lassign $entry inst x y
        if {[$inst getLocation] ne [list $x $y]} {
            incr moved
        }
    }
    if {$moved} {
        stop "legalization moved $moved cells of the routed design"
    }
    check_placement -verbose
}

set neighbours {}
set fill [take_fill]
global_route -start_incremental

# new nets and cells
proc net_of {local} {
    if {[dict exists $::leaves $local]} {
        return [find_net [dict get $::leaves $local]]
    }
    set net [$::block findNet $local]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $local]
        lappend ::new_nets $local
    }
    return $net
}
set new_nets {}
set new_insts {}
set touched {}
foreach entry $cells {
    lassign $entry name master_name connections
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        stop "no cell $master_name in the libraries"
    }
    if {[$block findInst $name] ne "NULL"} {
        stop "cell $name is already in the routed design"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin local} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            stop "$master_name has no pin $pin"
        }
        set net [net_of $local]
        $iterm connect $net
        lappend touched [$net getName]
    }
    lappend new_insts $inst
}

# registers onto their new inputs
set old_inputs {}
foreach entry $registers {
    lassign $entry name pin local
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_inputs $old
        lappend touched [$old getName]
    }
    $iterm disconnect
    set net [net_of $local]
    $iterm connect $net
    lappend touched [$net getName]
}

# gates that drive nothing any more, back from the old inputs
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other getId] != [$iterm getId]} {
                return 0
            }
        }
    }
    return 1
}
set removed {}
set work {}
foreach net $old_inputs {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend work [[$iterm getInst] getName]
        }
    }
}
while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP)} [$master getName]] || ![drives_nothing $inst]} {
        continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            set outputs([$net getName]) $net
        } else {
            lappend inputs $net
        }
    }
    lappend removed [plain $name]
    odb::dbInst_destroy $inst
    foreach net $inputs {
        lappend touched [$net getName]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend work [[$iterm getInst] getName]
            }
        }
    }
}
set dead_nets 0
foreach {name net} [array get outputs] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
set removed [lsort $removed]
set expected [lsort [lmap name $expected_dead {plain $name}]]
note "removed [llength $removed] cells that drove nothing and $dead_nets of their nets"
if {$removed ne $expected} {
    set extra [llength [lmap name $removed {if {$name in $expected} continue; set name}]]
    set kept [llength [lmap name $expected {if {$name in $removed} continue; set name}]]
    stop "the removed cells differ from the patch: $extra not in it, $kept of it kept"
}

# first places of the new cells, drawn towards what they connect to
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set new_names {}
foreach inst $new_insts {
    lappend new_names [$inst getName]
}
foreach inst $new_insts {
    set anchors {}
    set partners {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set is_new [expr {[lsearch -exact $new_nets [$net getName]] >= 0}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {[$other_inst getName] eq [$inst getName]} {
                continue
            }
            if {[lsearch -exact $new_names [$other_inst getName]] >= 0} {
                lappend partners [$other_inst getName]
            } elseif {$is_new || [$other isOutputSignal]} {
                lappend anchors [centre $other_inst]
            }
        }
    }
    set links([$inst getName]) [list $anchors $partners]
}
set sum_x 0
set sum_y 0
set count 0
foreach entry $registers {
    lassign [centre [find_inst [lindex $entry 0]]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
foreach name $new_names {
    set place($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach name $new_names {
        lassign $links($name) anchors partners
        set points $anchors
        foreach partner $partners {
            lappend points $place($partner)
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set place($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
foreach inst $new_insts {
    lassign $place([$inst getName]) x y
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
legalize $new_insts
put_fill $fill $new_insts patch
note "added [llength $new_insts] cells and [llength $new_nets] nets"
set added_names {}
foreach inst $new_insts {
    lappend added_names "[$inst getName] [[$inst getMaster] getName]"
}
set resized_names {}
set added_cells [dict create]
foreach inst $new_insts {
    dict set added_cells [$inst getName] 1
}

set touched [lsort -unique $touched]
reroute $touched patch
set rerouted $touched

# repair on sign-off's extraction
# every end under the hold margin is repaired, the release's own thin scan links too, not only the new logic.
proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $nets
}

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0} {
            continue
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pin_nets $inst]]
    }
    return $state
}

# cells on a clock net keep their size, so that no clock wire is rerouted
set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            $inst setDoNotTouch 1
            lappend held $inst
            break
        }
    }
}
note "repair: [llength $held] cells on clock nets held at their size"

set round 0
set resized_total 0
extract eco_patch
set needs [judge patched]
while {[llength $needs] && $round < $::env(ECO_ROUNDS)} {
    incr round
    set fill [take_fill]
    global_route -start_incremental
    set before [cell_state]
    if {"design" in $needs} {
        repair_design
    }
    if {"setup" in $needs} {
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_REPAIR_ARGS)
    }
    if {"hold" in $needs} {
        set_dont_use [get_lib_cells *_ASAP7_75t_SL]
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_REPAIR_ARGS)
        reset_dont_use
        set_dont_use $::env(DONT_USE_CELLS)
    }
    set changed {}
    set inserted {}
    set resized 0
    set new_resized 0
    set rewired 0
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $before $name]} {
            lappend inserted $inst
            lappend new_insts $inst
            lappend added_names "$name $master"
            dict set added_cells $name 1
        } else {
            lassign [dict get $before $name] old_master old_place old_nets
            if {$old_place ne [$inst getLocation]} {
                stop "repair round $round moved $name"
            }
            set now [pin_nets $inst]
            if {$old_master ne $master} {
                if {[dict exists $added_cells $name]} {
                    incr new_resized
                } else {
                    incr resized
                    incr resized_total
                }
                lappend resized_names "$name $old_master $master"
                foreach {pin net} [concat $old_nets $now] {
                    lappend nets $net
                }
            } elseif {$old_nets ne $now} {
                incr rewired
                foreach {pin net} $old_nets {
                    if {![dict exists $now $pin] || [dict get $now $pin] ne $net} {
                        lappend nets $net
                        if {[dict exists $now $pin]} {
                            lappend nets [dict get $now $pin]
                        }
                    }
                }
            } else {
                continue
            }
        }
        lappend changed $inst
    }
    set gone 0
    dict for {name state} $before {
        if {[$block findInst $name] eq "NULL"} {
            incr gone
            lappend removed $name
            foreach {pin net} [lindex $state 2] {
                lappend nets $net
            }
        }
    }
    note "repair round $round: [llength $inserted] inserted, $resized cells of the routed design and $new_resized new ones resized in place, $rewired rewired, $gone removed"
    foreach inst $inserted {
        foreach {pin net} [pin_nets $inst] {
            lappend nets $net
        }
    }
    legalize $inserted
    put_fill $fill $changed repair$round
    set nets [lsort -unique $nets]
    reroute $nets "repair round $round"
    set rerouted [lsort -unique [concat $rerouted $nets]]
    extract eco_round$round
    set needs [judge "round $round"]
}
if {[llength $needs]} {
    note "still needs $needs repair after $round rounds"
}
foreach inst $held {
    $inst setDoNotTouch 0
}

set kept [lmap name $rerouted {if {[$block findNet $name] eq "NULL"} continue; set name}]
note "summary: [llength $new_insts] cells added, [llength $removed] removed, $resized_total resized, [llength $kept] nets rerouted, [expr {[llength $rerouted] - [llength $kept]}] removed with their cells, [llength [lsort -unique $neighbours]] moved by the router beside them"
foreach line $added_names {
    puts $report "added $line"
}
foreach name $removed {
    puts $report "removed $name"
}
foreach line $resized_names {
    puts $report "resized $line"
}
foreach name $kept {
    puts $report "rerouted $name"
}
foreach name [lsort -unique $neighbours] {
    puts $report "moved by the router $name"
}
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
