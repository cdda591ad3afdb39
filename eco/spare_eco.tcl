define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(ECO_START_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_procs.tcl]
set report [open $::env(REPORTS_DIR)/6_0_eco.rpt w]

proc function_of {master_name} {
    regsub {(x[0-9p]+[A-Za-z]*)?_ASAP7_75t_(L|R|SL)$} $master_name {} function
    # a register of the netlist is a spare scan flop with its scan pins left on the chain
    string map {DFFHQN SDFH} $function
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the patch from the patched netlist
set pins {}
set registers {}
set cells {}
set leaves [dict create]
set clocks [dict create]
set file [open $::env(ECO_CONES)]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        pin {
            lappend pins [lrange $line 1 3]
        }
        register {
            lappend registers [lrange $line 1 3]
        }
        cell {
            lappend cells [lrange $line 1 3]
        }
        leaf {
            dict set leaves [lindex $line 1] [lindex $line 2]
        }
        clock {
            dict set clocks [lindex $line 1] [lindex $line 2]
        }
        dead {}
        default {
            stop "cannot read this line of $::env(ECO_CONES): $line"
        }
    }
}
close $file
note "patch: [llength $cells] new cells, [llength $registers] registers and [llength $pins] macro pins with new inputs, [dict size $leaves] routed nets and [dict size $clocks] clocks feed them"
if {[llength $cells] + [llength $registers] + [llength $pins] == 0} {
    stop "the patch changes nothing"
}
dict for {local name} $leaves {
    if {[find_net $name] eq "NULL"} {
        stop "net $name, which feeds the new logic as $local, is not in the routed design"
    }
}
foreach entry [concat $pins $registers] {
    lassign $entry name pin
    set inst [find_inst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        stop "$name/$pin, which the patch gives a new input, is not in the routed design"
    }
}

# spares and whether each is free
# a gate is free while every input is on a tie cell and no output drives a net, a flop while its data input is
# tied and its output reaches only the scan chain
proc tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        set name [$mterm getName]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set load_master [[$load getInst] getMaster]
                if {[[$load getMTerm] getName] eq "SI" || [regexp {^(BUF|HB|INV)} [$load_master getName]]} continue
                return 0
            }
            if {[$net getBTermCount] > 0} {
                return 0
            }
        } elseif {$name ni {SI SE CLK} && ![tied $net]} {
            return 0
        }
    }
    return 1
}

set prefix $::env(ECO_SPARE_PREFIX)
set spares [dict create]
set free_count 0
foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} continue
    set master_name [[$inst getMaster] getName]
    if {[is_free $inst]} {
        dict lappend spares [function_of $master_name] $inst
        incr free_count
    }
}
note "spares: $free_count free in [dict size $spares] functions"

# first places of the new cells, drawn towards the routed cells they connect to
proc net_anchors {local} {
    set points {}
    if {[dict exists $::leaves $local]} {
        set net [find_net [dict get $::leaves $local]]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend points [centre [$driver getInst]]
        } else {
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    foreach entry [concat $::pins $::registers] {
        lassign $entry name pin source
        if {$source eq $local} {
            lappend points [centre [find_inst $name]]
        }
    }
    return $points
}

set names {}
foreach entry $cells {
    lassign $entry name master_name connections
    lappend names $name
    set anchors {}
    set partners {}
    foreach {pin local} $connections {
        if {[dict exists $clocks $local]} continue
        lappend anchors {*}[net_anchors $local]
        foreach other $cells {
            lassign $other other_name other_master other_connections
            if {$other_name ne $name && $local in [dict values $other_connections]} {
                lappend partners $other_name
            }
        }
    }
    set links($name) [list $anchors [lsort -unique $partners]]
    set function($name) [function_of $master_name]
    set place($name) ""
}
set start_points {}
foreach name $names {
    lappend start_points {*}[lindex $links($name) 0]
}
if {[llength $start_points] == 0} {
    stop "the new cells connect to nothing in the routed design"
}
set sum_x 0
set sum_y 0
foreach point $start_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
}
foreach name $names {
    set place($name) [list [expr {$sum_x / [llength $start_points]}] [expr {$sum_y / [llength $start_points]}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
    foreach name $names {
        lassign $links($name) anchors partners
        set points $anchors
        foreach partner $partners {
            lappend points $place($partner)
        }
        if {[llength $points] == 0} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set place($name) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# each new cell on the nearest free spare of its function, flops first, or on the spare that the choices file names
set choices [dict create]
if {[info exists ::env(ECO_SPARE_CHOICES)] && $::env(ECO_SPARE_CHOICES) ne ""} {
    set file [open $::env(ECO_SPARE_CHOICES)]
    while {[gets $file line] >= 0} {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        dict set choices [lindex $line 0] [lindex $line 1]
    }
    close $file
}
set reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]
set taken [dict create]
set order [lsort -command {apply {{a b} {
    expr {([string match SDFH* $::function($b)] - [string match SDFH* $::function($a)])}
}}} $names]
foreach name $order {
    set wanted $function($name)
    if {[dict exists $choices $name]} {
        set spare [find_inst [dict get $choices $name]]
        if {$spare eq "NULL"} {
            stop "no cell [dict get $choices $name], chosen for $name, in the routed design"
        }
        if {[dict exists $taken [$spare getName]] || ![is_free $spare] || ![string match ${prefix}* [$spare getName]]} {
            stop "spare [$spare getName], chosen for $name, is already used"
        }
        if {[function_of [[$spare getMaster] getName]] ne $wanted} {
            stop "spare [$spare getName], chosen for $name, is a [[$spare getMaster] getName], not a $wanted"
        }
    } else {
        set spare ""
        set best $reach
        if {[dict exists $spares $wanted]} {
            foreach candidate [dict get $spares $wanted] {
                if {[dict exists $taken [$candidate getName]]} continue
                set gap [distance [centre $candidate] $place($name)]
                if {$gap <= $best} {
                    set spare $candidate
                    set best $gap
                }
            }
        }
        if {$spare eq ""} {
            stop [format "no free spare of function %s within %.0f um of (%.1f, %.1f) for %s" $wanted $::env(ECO_SPARE_REACH) \
                [expr {[lindex $place($name) 0] / $dbu}] [expr {[lindex $place($name) 1] / $dbu}] $name]
        }
    }
    dict set taken [$spare getName] $name
    set mapped($name) $spare
    note [format "map %s %s on %s at (%.1f, %.1f), %.1f um from its first place" $name $wanted [$spare getName] \
        [expr {[lindex [centre $spare] 0] / double($dbu)}] [expr {[lindex [centre $spare] 1] / double($dbu)}] \
        [expr {[distance [centre $spare] $place($name)] / double($dbu)}]]
    set place($name) [centre $spare]
}

# timing on sign-off's extraction
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $::env(CORNERS) {
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
extract eco_before
judge before

proc nearest_free {function point {limit ""}} {
    set best ""
    set best_gap [expr {$limit eq "" ? $::reach : $limit}]
    if {![dict exists $::spares $function]} {
        return ""
    }
    foreach candidate [dict get $::spares $function] {
        if {[dict exists $::taken [$candidate getName]]} continue
        set gap [distance [centre $candidate] $point]
        if {$gap <= $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    return $best
}

# a routed net whose new loads lie far from its driver feeds them through a spare buffer beside the driver, so
# that the net's own paths see one more pin and not the wire to the spares. A net on a path with little setup
# left feeds two or more new loads through the free buffer nearest its driver, wherever it stands, if that
# is nearer than the loads together, so that the path sees one pin and one branch; the nets with the least
# setup choose first.
set tap_reach [expr {$::env(ECO_TAP_REACH) * $dbu}]
set taps [dict create]
set order {}
dict for {local name} $leaves {
    set net [find_net $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[catch {find_timing_paths -through [get_nets [plain $name]] -path_delay max -scenes slow -group_path_count 1} paths]} {
        stop "no setup paths through $name: $paths"
    }
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    lappend order [list $local $name $slack]
}
foreach item [lsort -real -index 2 $order] {
    lassign $item local name slack
    set net [find_net $name]
    set source [centre [[$net getFirstOutput] getInst]]
    set far 0
    set loads 0
    set spread 0
    foreach entry $cells {
        lassign $entry cell master_name connections
        foreach {pin value} $connections {
            if {$value eq $local && ![[$mapped($cell) findITerm $pin] isOutputSignal]} {
                incr loads
                set gap [distance [centre $mapped($cell)] $source]
                set spread [expr {$spread + $gap}]
                if {$gap > $tap_reach} {
                    set far 1
                }
            }
        }
    }
    if {$slack < $::env(ECO_TAP_SLACK) && $loads > 1} {
        set buffer [nearest_free BUF $source]
        if {$buffer eq "" || [distance [centre $buffer] $source] >= $spread} {
            note [format "tap %s (%s), %.1f ps of setup: no free buffer nearer its driver than its %d new loads together" \
                $local $name $slack $loads]
            continue
        }
        set why [format "%.1f ps of setup, %d new loads" $slack $loads]
    } elseif {$far} {
        set buffer [nearest_free BUF $source [expr {$::env(ECO_TAP_SOURCE) * $dbu}]]
        if {$buffer eq ""} {
            note [format "tap %s (%s): no free buffer within %.0f um of its driver, the loads are taken directly" $local $name \
                $::env(ECO_TAP_SOURCE)]
            continue
        }
        set why "new loads beyond [format %.0f $::env(ECO_TAP_REACH)] um"
    } else {
        continue
    }
    dict set taken [$buffer getName] tap_$local
    dict set taps $local $buffer
    note [format "tap %s (%s) through %s at (%.1f, %.1f), %.1f um from its driver (%s)" $local $name [$buffer getName] \
        [expr {[lindex [centre $buffer] 0] / double($dbu)}] [expr {[lindex [centre $buffer] 1] / double($dbu)}] \
        [expr {[distance [centre $buffer] $source] / double($dbu)}] $why]
}

# every cell keeps its master, place and orientation
proc check_base {when} {
    set reference [dict create]
    set file [open $::env(ECO_BASE)]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 5} {
            dict set reference [lindex $line 0] [lrange $line 1 4]
        }
    }
    close $file
    if {[dict size $reference] == 0} {
        stop "the base table $::env(ECO_BASE) holds no cell"
    }
    set now [base_table]
    set differ {}
    dict for {name entry} $reference {
        if {![dict exists $now $name] || [dict get $now $name] ne $entry} {
            lappend differ $name
        }
    }
    dict for {name entry} $now {
        if {![dict exists $reference $name]} {
            lappend differ $name
        }
    }
    if {[llength $differ]} {
        stop "the result $when changes the base layers: [llength $differ] cells differ from $::env(ECO_BASE), such as [lindex $differ 0]"
    }
    note "base: [dict size $now] cells keep their masters, places and orientations ($when)"
}
check_base "before routing"


# rewire: inputs off their ties onto the patch's nets, outputs onto new nets, a flop's output stays the chain's net
global_route -start_incremental
set touched {}
set moved_clocks {}
set new_nets {}
proc net_of {local} {
    if {[dict exists $::tap_nets $local]} {
        return [dict get $::tap_nets $local]
    }
    if {[dict exists $::leaves $local]} {
        return [find_net [dict get $::leaves $local]]
    }
    if {[info exists ::outputs($local)]} {
        return $::outputs($local)
    }
    set net [$::block findNet $local]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $local]
        lappend ::new_nets $local
    }
    return $net
}
# spares are held by dont_touch against every repair, and let go only while they are rewired
proc let_go {insts} {
    set held {}
    foreach inst $insts {
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
    }
    return $held
}

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}

set held [let_go [concat [lmap name $names {set mapped($name)}] [dict values $taps]]]
set tap_nets [dict create]
dict for {local buffer} $taps {
    set net [odb::dbNet_create $block eco_tap_$local]
    lappend new_nets eco_tap_$local
    rewire [$buffer findITerm A] [find_net [dict get $leaves $local]]
    rewire [$buffer findITerm Y] $net
    dict set tap_nets $local $net
}
foreach entry $cells {
    lassign $entry name master_name connections
    set spare $mapped($name)
    foreach {pin local} $connections {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            stop "spare [$spare getName] has no pin $pin for $name"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set outputs($local) [$iterm getNet]
        }
    }
}
foreach entry $cells {
    lassign $entry name master_name connections
    set spare $mapped($name)
    foreach {pin local} $connections {
        set iterm [$spare findITerm $pin]
        set old [$iterm getNet]
        if {[dict exists $clocks $local]} {
            set sinks {}
            foreach candidate [dict get $clocks $local] {
                set net [find_net $candidate]
                if {$net eq "NULL"} continue
                set registers_on 0
                foreach load [$net getITerms] {
                    if {[[$load getMTerm] getName] eq "CLK" && [string match SDFH* [[[$load getInst] getMaster] getName]]} {
                        incr registers_on
                    }
                }
                if {$registers_on == 0} continue
                set driver [$net getFirstOutput]
                lappend sinks [list [distance [centre [$driver getInst]] [centre $spare]] $net]
            }
            if {[llength $sinks] == 0} {
                stop "clock $local of $name has no leaf net with registers in the routed design"
            }
            set net [lindex [lsort -integer -index 0 $sinks] 0 1]
            lappend moved_clocks [$old getName] [$net getName]
        } elseif {[$iterm isOutputSignal]} {
            if {$old ne "NULL"} continue
            set net [net_of $local]
        } else {
            set net [net_of $local]
        }
        if {$old ne "NULL"} {
            lappend touched [$old getName]
            $iterm disconnect
        }
        $iterm connect $net
        lappend touched [$net getName]
    }
}
foreach entry [concat $pins $registers] {
    lassign $entry name pin local
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        $iterm disconnect
    }
    set net [net_of $local]
    $iterm connect $net
    lappend touched [$net getName]
}
foreach inst $held {
    $inst setDoNotTouch 1
}
set moved_clocks [lsort -unique $moved_clocks]
note "rewired: [llength $cells] spares, [llength $new_nets] new nets, [llength [lsort -unique $touched]] nets touched, clock pins moved across [llength $moved_clocks] clock nets"

set neighbours {}
set touched [lsort -unique $touched]
reroute $touched patch $moved_clocks
set all_touched $touched
check_base "after routing"

extract eco_patch
set needs [judge patched]

# the new paths, at every scene
proc endpoint_pins {} {
    set pins {}
    foreach entry $::cells {
        set spare $::mapped([lindex $entry 0])
        # a flop's scan input too, since its clock may have moved onto another branch than its chain neighbour's
        if {[string match SDFH* [[$spare getMaster] getName]]} {
            lappend pins "[$spare getName]/D" "[$spare getName]/SI"
        }
    }
    foreach entry [concat $::pins $::registers] {
        lappend pins "[lindex $entry 0]/[lindex $entry 1]"
    }
    return $pins
}
proc slack_of {pin scene delay} {
    set paths [find_timing_paths -to [get_pins $pin] -scenes $scene -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
        return ""
    }
    get_property [lindex $paths 0] slack
}

proc report_paths {when} {
    foreach pin [endpoint_pins] {
        foreach scene [get_scenes] {
            set line [format "%-8s path %-48s %-10s" $when $pin [get_name $scene]]
            foreach {kind delay} {setup max hold min} {
                set slack [slack_of $pin $scene $delay]
                append line [format " %s %8s" $kind [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
            }
            note $line
        }
    }
}
report_paths patched

# hold on every end under the margin, the new ones and those whose clock or data the patch moved, mended with
# spare delay cells or buffers in front of the pin
set hold_function [expr {[dict exists $spares HB1] ? "HB1" : "BUF"}]
set margin $::env(ECO_HOLD_MARGIN)
set round 0
set delays {}
while {$round < $::env(ECO_ROUNDS)} {
    set worst [dict create]
    foreach scene [get_scenes] {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin -group_path_count 1000 \
                -endpoint_path_count 1] {
            set pin [get_full_name [$path pin]]
            set slack [get_property $path slack]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
    }
    set short {}
    dict for {pin slack} $worst {
        lappend short [list $pin $slack]
    }
    if {[llength $short] == 0} break
    incr round
    global_route -start_incremental
    set touched {}
    foreach item $short {
        lassign $item pin worst
        set count [expr {max(1, int(ceil(($margin - $worst) / $::env(ECO_HOLD_STEP))))}]
        set slash [string last / $pin]
        set inst [expr {$slash < 0 ? "NULL" : [find_inst [plain [string range $pin 0 [expr {$slash - 1}]]]]}]
        if {$inst eq "NULL"} {
            note [format "hold round %d: %s at %.1f ps is a port, left as it is" $round $pin $worst]
            continue
        }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set pin_place [lrange [$iterm getAvgXY] 1 2]
        set chain {}
        for {set i 0} {$i < $count} {incr i} {
            set delay [nearest_free $hold_function $pin_place]
            if {$delay eq ""} {
                stop [format "no free spare of function %s within %.0f um of %s to mend its hold" $hold_function \
                    $::env(ECO_SPARE_REACH) $pin]
            }
            dict set taken [$delay getName] hold_$pin
            lappend held {*}[let_go [list $delay]]
            lappend delays $delay
            lappend chain $delay
        }
        # the nearest cell drives the pin, the farthest takes the old net
        foreach delay [lreverse $chain] {
            set next [odb::dbNet_create $block eco_hold${round}_[llength $new_nets]]
            lappend new_nets [$next getName]
            rewire [$delay findITerm A] $net
            rewire [$delay findITerm Y] $next
            set net $next
        }
        rewire $iterm $net
        note [format "hold round %d: %s at %.1f ps, %d %s spares in front of it" $round $pin $worst $count $hold_function]
    }
    set touched [lsort -unique $touched]
    reroute $touched "hold round $round"
    lappend all_touched {*}$touched
    check_base "after hold round $round"
    extract eco_round$round
    set needs [judge "round $round"]
    report_paths "round $round"
}
foreach inst $held {
    $inst setDoNotTouch 1
}

foreach name $names {
    set spare $mapped($name)
    puts $report [format "used %s %s %s %.1f %.1f" [$spare getName] [[$spare getMaster] getName] $name \
        [expr {[lindex [centre $spare] 0] / double($dbu)}] [expr {[lindex [centre $spare] 1] / double($dbu)}]]
}
dict for {local buffer} $taps {
    puts $report [format "used %s %s tap_%s %.1f %.1f" [$buffer getName] [[$buffer getMaster] getName] $local \
        [expr {[lindex [centre $buffer] 0] / double($dbu)}] [expr {[lindex [centre $buffer] 1] / double($dbu)}]]
}
foreach delay $delays {
    puts $report [format "used %s %s %s %.1f %.1f" [$delay getName] [[$delay getMaster] getName] [dict get $taken [$delay getName]] \
        [expr {[lindex [centre $delay] 0] / double($dbu)}] [expr {[lindex [centre $delay] 1] / double($dbu)}]]
}
set all_touched [lsort -unique $all_touched]
foreach name $all_touched {
    puts $report "rerouted $name"
}
foreach name [lsort -unique $neighbours] {
    puts $report "moved by the router $name"
}
set misses {}
foreach scene [get_scenes] {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene max]] < 0} {
        lappend misses "setup in [get_name $scene]"
    }
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene min]] < 0} {
        lappend misses "hold in [get_name $scene]"
    }
}
if {[llength $misses]} {
    stop "the patch leaves [join $misses {, }]"
}
if {[llength $needs]} {
    note "still under the margins after the patch: $needs"
}
set used [expr {[llength $names] + [dict size $taps] + [llength $delays]}]
note "summary: $used spares used ([llength $names] for the patch's cells, [dict size $taps] taps, [llength $delays] for hold), [expr {$free_count - $used}] still free, 0 cells added, removed, moved or resized, [llength $all_touched] nets rerouted, [llength [lsort -unique $neighbours]] moved by the router beside them"
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
