set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_buffer {inst} {
    set cells [get_lib_cells [[$inst getMaster] getName]]
    expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# the buffers of a clock's tree that drive registers alone
proc leaf_buffers {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set buffers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
                lappend buffers [$iterm getInst]
            }
        }
        foreach buffer $buffers {
            set next [output_net $buffer]
            if {$next eq "NULL"} continue
            set drives_buffers 0
            foreach iterm [$next getITerms] {
                if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
                    set drives_buffers 1
                }
            }
            if {$drives_buffers} {
                lappend queue $next
            } else {
                lappend leaves $buffer
            }
        }
    }
    return $leaves
}

# memory clock pins join the register tree
# each memory gets a buffer of its own beside the nearest leaf buffer of its clock, driven from the same net,
# so that it is clocked with the registers around it and its load stays off their net.
# a memory clock pin loads about 25 fF against half a femtofarad for a flop, and a copy of the leaf's BUFx4
# left the upper release row 45 ps behind the registers, at the insertion cap, so the memories get the largest tree buffer
set ::memory_clock_cell BUFx12_ASAP7_75t_L
set hung 0
set leaves {}
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name net_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set root [$block findNet $net_name]
    if {![dict exists $leaves $net_name]} {
        dict set leaves $net_name [leaf_buffers $root]
    }
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set nearest NULL
    set nearest_distance inf
    foreach leaf [dict get $leaves $net_name] {
        set location [$leaf getLocation]
        set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        $iterm connect $root
        continue
    }
    foreach input [$nearest getITerms] {
        if {[$input isInputSignal]} {
            $iterm connect [$input getNet]
        }
    }
    lassign [$nearest getLocation] leaf_x leaf_y
    insert_buffer -buffer_cell $::memory_clock_cell -load_pins [get_pins $inst_name/$pin_name] \
        -location [list [expr {double($leaf_x) / $dbu}] [expr {double($leaf_y) / $dbu}]] \
        -buffer_name memory_clock_buffer -net_name memory_clock
    incr hung
}
utl::info FLW 902 "memory clock pins on the register tree: $hung of [llength $::memory_clock_pins]"

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose
