set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_name $port]
    }
    return $names
}

# the logic band lies between the orderer in the south-east corner and the memory band along the north edge
set band_bottom 1e9
set orderer_top 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {[string match fakeram_* $master]} {
        set band_bottom [expr {min($band_bottom, double([$box yMin]) / $dbu)}]
    } elseif {$master eq "fakeregfile_64x64"} {
        set orderer_top [expr {max($orderer_top, double([$box yMax]) / $dbu)}]
    }
}
set margin 2.0
set high [expr {$band_bottom - $margin}]

# west edge: request headers low, payload high, each with room in proportion to its pins
set headers [port_names {hdr_*}]
set payload [port_names {in_*}]
set split [expr {$margin + ($high - $margin) * [llength $headers] / ([llength $headers] + [llength $payload])}]
set_io_pin_constraint -pin_names $headers -region left:$margin-$split
set_io_pin_constraint -pin_names $payload -region left:$split-$high

# east edge: acknowledgments and completions beside the orderer, the output stream above them
set low [expr {$orderer_top + $margin}]
set returns [port_names {ack_* cpl_*}]
set stream [port_names {out_*}]
set split [expr {$low + ($high - $low) * [llength $returns] / ([llength $returns] + [llength $stream])}]
set_io_pin_constraint -pin_names $returns -region right:$low-$split
set_io_pin_constraint -pin_names $stream -region right:$split-$high

# south edge, west to east: APB, clock and reset in the middle, test
set centre [expr {$die_width / 2}]
set orderer_left 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
        set orderer_left [expr {min($orderer_left, double([[$inst getBBox] xMin]) / $dbu)}]
    }
}
set_io_pin_constraint -pin_names [port_names {apb_* pclk presetn}] -region bottom:[expr {0.2 * $die_width}]-[expr {$centre - 4}]
set_io_pin_constraint -pin_names {clk} -region bottom:[expr {$centre - 1}]-[expr {$centre + 1}]
set_io_pin_constraint -pin_names {rst_n} -region bottom:[expr {$centre + 2}]-[expr {$centre + 4}]
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:[expr {$centre + 6}]-[expr {$orderer_left - $margin}]
