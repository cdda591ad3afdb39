# the rows of a channel between memories are fed by one strap pair near one end, and a leaf buffer at the far end
# drew its current along up to 5 um of M1 and M2 rail. A clock buffer whose rails reach a via through more than a
# cell midway between two straps (1.35 um of rail fed from both ends) is moved along its row onto the nearest via.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {1.35 * $dbu}]

# rails and their vias by row edge
set rails [dict create]
set vias [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M2"} {
                    lassign [$box getViaXY] x y
                    dict lappend vias $y $x
                }
            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

set moved 0
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    incr buffers
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]

    # worst feed of the two rails, a via on each side or one alone at a rail end
    set worst 0
    set target ""
    foreach y [list [$box yMin] [$box yMax]] {
        if {![dict exists $rails $y] || ![dict exists $vias $y]} continue
        foreach segment [dict get $rails $y] {
            lassign $segment start end
            if {$centre < $start || $centre > $end} continue
            set below ""
            set above ""
            foreach x [dict get $vias $y] {
                if {$x < $start || $x > $end} continue
                if {$x <= $centre && ($below eq "" || $x > $below)} {
                    set below $x
                }
                if {$x > $centre && ($above eq "" || $x < $above)} {
                    set above $x
                }
            }
            if {$below eq "" && $above eq ""} continue
            if {$below eq ""} {
                set length [expr {$above - $centre}]
                set nearest $above
            } elseif {$above eq ""} {
                set length [expr {$centre - $below}]
                set nearest $below
            } else {
                set length [expr {double($centre - $below) * ($above - $centre) / ($above - $below)}]
                set nearest [expr {$centre - $below < $above - $centre ? $below : $above}]
            }
            if {$length > $worst} {
                set worst $length
                set target $nearest
            }
        }
    }
    if {$worst <= $reach} continue

    lassign [$inst getLocation] x y
    set new_x [expr {$x + $target - $centre}]
    utl::info FLW 911 [format "clock buffer %s moved %.2f um onto a rail via" [$inst getName] [expr {double($target - $centre) / $dbu}]]
    $inst setLocation $new_x $y
    incr moved
}
utl::info FLW 910 "clock buffers moved onto a rail via: $moved of $buffers"
detailed_placement
check_placement -verbose
