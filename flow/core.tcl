set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# cell and macro area of the netlist
# each flop is counted at the size of its scan twin, which replaces it right after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set name [$master getName]
    if {[regsub {^DFF([HL])QNx([0-9])} $name {SDF\1x\2} twin_name]} {
        set twin [$db findMaster $twin_name]
        if {$twin ne "NULL"} {
            set master $twin
            incr flops
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# core at the starting utilization, taps included
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master]
set tap_pitch 25.0
set utilization [expr {$::env(START_UTILIZATION) / 100.0}]
set ratio $::env(CORE_WIDTH_OVER_HEIGHT)
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
    set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
    set height [expr {ceil(sqrt($area / $ratio) / $row_height) * $row_height}]
    set width [expr {ceil($ratio * $height / $site_width) * $site_width}]
    set rows [expr {round($height / $row_height)}]
    set taps [expr {$rows * (2 + int($width / $tap_pitch))}]
}

puts [format "core: the netlist at %.0f%% would take %.3f by %.3f um" $::env(START_UTILIZATION) $width $height]

# the die of release 1.2, whose outline and pins every later release keeps
set reference [file join $::env(DESIGN_DIR) .. handoff tunny_aead.1.2.pins.toml]
set channel [open $reference]
set text [read $channel]
close $channel
if {![regexp -line {^size = \[([0-9.]+), ([0-9.]+)\]$} $text -> die_width die_height]} {
    error "core: no size in $reference"
}
set space $::env(CORE_SPACE)
set width [expr {$die_width - 2 * $space}]
set height [expr {$die_height - 2 * $space}]
foreach {length step name} [list $width $site_width sites $height $row_height rows] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error "core: the core of $reference is no whole number of $name"
    }
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $space $space [expr {$space + $width}] [expr {$space + $height}]]

puts [format "core: cells %.1f um2 (%d flops at scan size), macros %.1f um2, about %d taps" $cell_area $flops $macro_area $taps]
puts [format "core: %.3f by %.3f um, %.1f%% utilization, die %s" $width $height \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}] $::env(DIE_AREA)]
