# memory clock pins leave the tree
# the tree builder would give the memories a macro tree of their own, clocked well ahead of the flops,
# so their clock pins are taken off here and hung on the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![get_property $pin is_clock]} continue
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 901 "memory clock pins taken off the tree: [llength $::memory_clock_pins]"
