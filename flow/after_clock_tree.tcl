# clock buffers onto rail vias, ahead of the chain order and the repair
source [file join $::env(DESIGN_DIR) clock_rails.tcl]

# scan chains in order of clock branches, ahead of the hold repair
source [file join $::env(DESIGN_DIR) scan_reorder.tcl]

# constraints again, with port budgets against the built tree
set ::clock_tree_built 1
source $::env(MODE_SDC)
estimate_parasitics -placement
report_clock_latency
repair_timing_helper
detailed_placement
check_placement -verbose

# input port buffers
# the repair at global routing may fold a port's buffer into the logic behind it (in_tvalid into an AND2 on w9),
# which leaves the port on logic with no buffer, so the buffers on data input ports are fixed from here on
set block [ord::get_db_block]
set fixed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk pclk}} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            $inst setDoNotTouch 1
            incr fixed
        }
    }
}
utl::info FLW 915 "$fixed input port buffers fixed against later repair"
