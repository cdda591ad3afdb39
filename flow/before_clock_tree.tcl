# memory clock gates beside their macros
# every macro clock pin is driven by the clock gate of its wrapper. The gate is moved next to the pin,
# so that it drives the pin's 25 fF over a few micrometres and the tree balances it like a register gate.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(1.5 * $dbu)}]
set moved 0
set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] is_clock]} continue
        incr pins
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
            utl::error FLW 903 "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
        }
        set gate [$driver getInst]
        lassign [lrange [$iterm getAvgXY] 1 2] x y
        lassign [$inst getLocation] macro_x macro_y
        set width [[$gate getMaster] getWidth]
        if {$x - $macro_x < [[$inst getMaster] getWidth] / 2} {
            set gate_x [expr {[[$inst getBBox] xMin] - $gap - $width}]
        } else {
            set gate_x [expr {[[$inst getBBox] xMax] + $gap}]
        }
        $gate setLocation $gate_x [expr {int($y)}]
        $gate setPlacementStatus PLACED
        incr moved
    }
}
utl::info FLW 901 "memory clock gates placed beside their macro pins: $moved of $pins"
detailed_placement
check_placement -verbose
