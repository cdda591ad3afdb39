set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# group contents, master and count
# the kit has no multiplexer, so AO22 serves as one, with a spare inverter for its select.
set spare_mix {
    SDFHx1_ASAP7_75t_L 2
    AO22x1_ASAP7_75t_L 1
    NAND2x1_ASAP7_75t_L 1
    NOR2x1_ASAP7_75t_L 1
    AND2x2_ASAP7_75t_L 1
    OR2x2_ASAP7_75t_L 1
    AND3x1_ASAP7_75t_L 1
    AO21x1_ASAP7_75t_L 2
    OA21x2_ASAP7_75t_L 1
    AO32x1_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1
    OAI21x1_ASAP7_75t_L 1
    AOI22x1_ASAP7_75t_L 1
    OAI22x1_ASAP7_75t_L 1
    XOR2x1_ASAP7_75t_L 1
    XNOR2x1_ASAP7_75t_L 1
    INVx1_ASAP7_75t_L 2
    INVx3_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L 1
    BUFx4_ASAP7_75t_L 1
    HB1xp67_ASAP7_75t_L 2
    TIEHIx1_ASAP7_75t_L 1
}
set tie_master [$spare_db findMaster TIELOx1_ASAP7_75t_L]
set tie_loads 16
set tile_size [expr {[info exists ::env(SPARE_TILE)] ? $::env(SPARE_TILE) : 32.0}]
set area_share 0.02

proc spare_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# masters and pins
set group_masters {}
set group_width 0
set group_inputs 0
foreach {name count} $spare_mix {
    set master [$spare_db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 801 "spares: no master $name"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend group_masters $master
        incr group_width [$master getWidth]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ni {SI SE CLK}} {
                incr group_inputs
            }
        }
    }
}
set group_ties [expr {($group_inputs + $tie_loads - 1) / $tie_loads}]
incr group_width [expr {$group_ties * [$tie_master getWidth]}]

# nets of the clock and scan enable
# the spare flops hang on the core clock's root net, ahead of every clock gate, so that a fix can use them
# without a change to the tree.
set clock_net [[$spare_block findBTerm clk] getNet]
set scan_enable [[$spare_block findBTerm scan_en] getNet]

# standard-cell area
set cell_area 0.0
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + [spare_area $master]}]
    }
}

# rows, which the floorplan cut around the macros, and the fixed cells in them
set core [$spare_block getCoreArea]
set rows {}
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_taken [dict create]
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    dict lappend ::spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# tiles, each with its row length and registers
set columns [expr {max(1, int(round([$core dx] / ($tile_size * $spare_dbu))))}]
set tile_rows [expr {max(1, int(round([$core dy] / ($tile_size * $spare_dbu))))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tile_rows}]
proc tile_of {x y} {
    upvar core core tile_width tile_width tile_height tile_height columns columns tile_rows tile_rows
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $tile_width)))}]
    set row [expr {min($tile_rows - 1, max(0, int(($y - [$core yMin]) / $tile_height)))}]
    list $column $row
}
proc open_length {spans left right} {
    set length 0
    set start $left
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span span_left span_right
        if {$span_right <= $start} continue
        if {$span_left >= $right} break
        set length [expr {$length + max(0, $span_left - $start)}]
        set start [expr {max($start, $span_right)}]
    }
    expr {$length + max(0, $right - $start)}
}
set row_length [dict create]
foreach item $rows {
    lassign $item row x0 y0 x1 y1
    set blocked [expr {[dict exists $::spare_taken $y0] ? [dict get $::spare_taken $y0] : {}}]
    for {set column 0} {$column < $columns} {incr column} {
        set left [expr {max($x0, [$core xMin] + $column * $tile_width)}]
        set right [expr {min($x1, [$core xMin] + ($column + 1) * $tile_width)}]
        if {$right <= $left} continue
        set overlap [open_length $blocked $left $right]
        if {$overlap <= 0} continue
        set key [list $column [lindex [tile_of $x0 [expr {($y0 + $y1) / 2}]] 1]]
        dict set row_length $key [expr {[dict exists $row_length $key] ? [dict get $row_length $key] + $overlap : $overlap}]
    }
}
set registers [dict create]
foreach inst [$spare_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend registers [tile_of $x $y] [list $x $y]
}

# groups: one in every tile that is at least an eighth rows, so the channels between the SRAMs get theirs too,
# a second where the tile's registers are above the mean, a third in the tiles at the east edge
set row_height [[[lindex [lindex $rows 0] 0] getSite] getHeight]
set eligible {}
set register_total 0
dict for {key length} $row_length {
    if {$length * $row_height >= 0.125 * $tile_width * $tile_height} {
        lappend eligible $key
        if {[dict exists $registers $key]} {
            incr register_total [llength [dict get $registers $key]]
        }
    }
}
set mean [expr {double($register_total) / max(1, [llength $eligible])}]
set plan {}
foreach key [lsort -dictionary $eligible] {
    set count 1
    set tile_registers [expr {[dict exists $registers $key] ? [dict get $registers $key] : {}}]
    if {[llength $tile_registers] > $mean} {
        incr count
    }
    if {[lindex $key 0] == $columns - 1} {
        incr count
    }
    lappend plan [list $key $count $tile_registers]
}

# targets: the registers' centroid of each share of the tile, split west to east, or the tile's middle
set targets {}
foreach item $plan {
    lassign $item key count tile_registers
    lassign $key column row
    set left [expr {[$core xMin] + $column * $tile_width}]
    set bottom [expr {[$core yMin] + $row * $tile_height}]
    if {[llength $tile_registers] < $count} {
        for {set share 0} {$share < $count} {incr share} {
            lappend targets [list [expr {$left + ($share + 0.5) * $tile_width / $count}] [expr {$bottom + $tile_height / 2}]]
        }
        continue
    }
    set sorted [lsort -real -index 0 $tile_registers]
    for {set share 0} {$share < $count} {incr share} {
        set part [lrange $sorted [expr {$share * [llength $sorted] / $count}] [expr {($share + 1) * [llength $sorted] / $count - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        foreach point $part {
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
        }
        lappend targets [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]]
    }
}

# area bound
set group_area 0.0
foreach master $group_masters {
    set group_area [expr {$group_area + [spare_area $master]}]
}
set group_area [expr {$group_area + $group_ties * [spare_area $tie_master]}]
set spare_total [expr {[llength $targets] * $group_area}]
if {$spare_total > $area_share * $cell_area} {
    utl::error FLW 803 [format "spares: %d groups of %.2f um2 exceed %.0f%% of %.1f um2 of cells" \
        [llength $targets] $group_area [expr {100 * $area_share}] $cell_area]
}

# a span for a group in the nearest row with room, checked against fixed cells and groups already placed
proc free_span {row x0 x1 width target_x} {
    set site [[$row getSite] getWidth]
    set taken [expr {[dict exists $::spare_taken [[$row getBBox] yMin]] ? [dict get $::spare_taken [[$row getBBox] yMin]] : {}}]
    set taken [lsort -integer -index 0 $taken]
    set start $x0
    set spans {}
    foreach cell $taken {
        lassign $cell left right
        if {$right <= $x0 || $left >= $x1} continue
        if {$left - $start >= $width} {
            lappend spans [list $start $left]
        }
        set start [expr {max($start, $right)}]
    }
    if {$x1 - $start >= $width} {
        lappend spans [list $start $x1]
    }
    set best ""
    set best_distance ""
    foreach span $spans {
        lassign $span left right
        set x [expr {min(max($target_x - $width / 2, $left), $right - $width)}]
        set x [expr {$x0 + (($x - $x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $right} continue
        set distance [expr {abs($x + $width / 2 - $target_x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $x
            set best_distance $distance
        }
    }
    return $best
}

# place and tie each group, cell by cell in the free place nearest to its target
proc nearest_spot {choices width target_x target_y limit} {
    set best ""
    set best_distance $limit
    foreach choice $choices {
        lassign $choice row_distance row x0 y0 x1 y1
        if {$row_distance >= $best_distance} break
        set x [free_span $row $x0 $x1 $width [expr {int($target_x)}]]
        if {$x eq ""} continue
        set distance [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
        if {$distance < $best_distance} {
            set best [list $row $x $y0]
            set best_distance $distance
        }
    }
    return $best
}

set group 0
set spare_cells 0
foreach target $targets {
    lassign $target target_x target_y
    set choices {}
    foreach item $rows {
        lassign $item row x0 y0 x1 y1
        lappend choices [list [expr {abs(($y0 + $y1) / 2.0 - $target_y)}] {*}$item]
    }
    set choices [lsort -real -index 0 $choices]
    set prefix [format "spare_g%02d" $group]
    set ties {}
    for {set i 0} {$i < $group_ties} {incr i} {
        set tie [odb::dbInst_create $spare_block $tie_master "${prefix}_tielo$i"]
        set net [odb::dbNet_create $spare_block "${prefix}_low$i"]
        [$tie findITerm L] connect $net
        lappend ties $tie
    }
    set counts [dict create]
    set tied 0
    foreach inst [concat $ties [lmap master $group_masters {
        regsub {x[0-9p]+[A-Za-z]*_ASAP7_75t_[A-Z]+$} [$master getName] {} function
        set function [string tolower $function]
        set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
        dict set counts $function [expr {$index + 1}]
        odb::dbInst_create $spare_block $master "${prefix}_${function}$index"
    }]] {
        set master [$inst getMaster]
        if {![string match TIELO* [$master getName]]} {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                switch [$mterm getName] {
                    CLK { $iterm connect $clock_net }
                    SE { $iterm connect $scan_enable }
                    SI {}
                    default {
                        $iterm connect [[[lindex $ties [expr {$tied / $tie_loads}]] findITerm L] getNet]
                        incr tied
                    }
                }
            }
        }
        set spot [nearest_spot $choices [$master getWidth] $target_x $target_y [expr {$tile_size * $spare_dbu}]]
        if {$spot eq ""} {
            utl::error FLW 804 [format "spares: no row within %.0f um of (%.1f, %.1f) has room for %s" \
                $tile_size [expr {$target_x / $spare_dbu}] [expr {$target_y / $spare_dbu}] [$inst getName]]
        }
        lassign $spot row x y
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {![string match SDFH* [$master getName]]} {
            $inst setDoNotTouch 1
        }
        dict lappend ::spare_taken $y [list $x [expr {$x + [$master getWidth]}]]
        incr spare_cells
    }
    incr group
}

utl::info FLW 805 [format "spares: %d groups of %d cells (%.2f um2 each) in %d by %d tiles of %.1f um, %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $group [expr {[llength $group_masters] + $group_ties}] $group_area $columns $tile_rows [expr {$tile_width / $spare_dbu}] \
    $spare_cells $spare_total [expr {100 * $spare_total / $cell_area}] $cell_area]
global_connect
