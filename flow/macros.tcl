set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(MACRO_CHANNEL)

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

proc master_size {master_name} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

set session [instances_of fakeram_256x128]
set release [instances_of fakeram_256x64]
set orderer [instances_of fakeregfile_64x64]
if {[llength $session] != 6 || [llength $release] != 8 || [llength $orderer] != 3} {
    error "macros: expected 6, 8 and 3 memories, found [llength $session], [llength $release] and [llength $orderer]"
}
lassign [master_size fakeram_256x128] session_width session_height
lassign [master_size fakeram_256x64] release_width release_height
lassign [master_size fakeregfile_64x64] orderer_width orderer_height

# north band, west to east: six session memories, then four stacks of two release memories
# every memory faces its pins west into a channel. The band ends at the east edge, and what is left over widens the first channel.
set band_width [expr {6 * ($channel + $session_width) + 4 * ($channel + $release_width)}]
set x [expr {$core_right - $band_width}]
if {$x < $core_left} {
    error [format "macros: the band needs %.2f um, the core is %.2f um wide" $band_width [expr {$core_right - $core_left}]]
}

# channels stay free of logic in global placement, so that hold buffers for the memory inputs find room there.
proc keep_channel {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    $blockage setSoft
}

# place_macro moves a macro onto the routing tracks of its pins, and a band macro moved up would leave the core
proc place_on_track {name x y orientation} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set inst [$block findInst $name]
    if {[[$inst getBBox] yMax] > [[$block getCoreArea] yMax]} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x [expr {$y - $pitch}]] -orientation $orientation
    }
}

# MX puts the clock and control pins, which R0 has at the top, next to the logic below
# the first memory sets the band's bottom on the tracks, and all others share its pin pitch.
set band_bottom [expr {$core_top - $session_height}]
foreach name $session {
    keep_channel $x $band_bottom [expr {$x + $channel}] $core_top
    set x [expr {$x + $channel}]
    place_on_track $name $x $band_bottom MX
    set band_bottom [expr {double([[[$block findInst $name] getBBox] yMin]) / $dbu}]
    set x [expr {$x + $session_width}]
}
# a stack's two memories stand apart by a few rows, since the router can't reach pins at a shared edge
set stack_gap 1.08
foreach {lower upper} $release {
    keep_channel $x [expr {$band_bottom - $stack_gap}] [expr {$x + $channel}] $core_top
    set x [expr {$x + $channel}]
    place_on_track $lower $x [expr {$band_bottom - $stack_gap}] MX
    place_on_track $upper $x [expr {$band_bottom + $release_height}] MX
    set x [expr {$x + $release_width}]
}

# completion orderer in the south-east corner, in R0 with its clock and control pins at the top, next to the logic
# the register files stand 16.2 um in from the east edge, nearer the VDD bumps at x = 225 um, which leaves the strip wide enough for taps.
set x [expr {$core_right - 16.2}]
foreach name [lreverse $orderer] {
    set x [expr {$x - $orderer_width}]
    place_on_track $name $x $core_bottom R0
    keep_channel [expr {$x - $channel}] $core_bottom $x [expr {$core_bottom + $orderer_height}]
    set x [expr {$x - $channel}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macros: %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
