read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# abstract with every layer blocked over the die
write_abstract_lef -bloat_occupied_layers $::env(LEF)

# netlists with and without the cells that have supply pins only (fill, decap, taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0 && ![$master isBlock]} {
            lappend physical [$master getName]
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical} {
        incr removed
    }
}
if {$removed == 0} {
    error "handoff: no fill, decap or tap cell found in [$block getName]"
}
write_verilog -remove_cells $physical $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
puts "handoff: [llength [$block getInsts]] instances, $removed of them physical only and left out of $::env(NETLIST)"

# wrapper that instantiates the timing model under the block's port names
set widths {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set bit -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
    set direction [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
    if {[dict exists $widths $name]} {
        dict set widths $name width [expr {max([dict get $widths $name width], $bit + 1)}]
    } else {
        dict set widths $name [dict create direction $direction width [expr {$bit + 1}]]
    }
}
set top [$block getName]
set wrapper [open $::env(WRAPPER) w]
puts $wrapper "module ${top}_model_top ([join [dict keys $widths] {, }]);"
dict for {name port} $widths {
    set range [expr {[dict get $port width] > 0 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
    puts $wrapper "  [dict get $port direction] $range$name;"
}
set connections [lmap name [dict keys $widths] { string cat "." $name "(" $name ")" }]
puts $wrapper "  $top u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
