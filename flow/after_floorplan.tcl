# scan flop swap
set scan_swap [file join $::env(DESIGN_DIR) scan_swap.tcl]
if {[file exists $scan_swap]} {
    source $scan_swap
}
