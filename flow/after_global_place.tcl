# spare cells, ahead of the stitch so that their flops join the chains
source [file join $::env(DESIGN_DIR) spares.tcl]

# scan chain stitch, by location
set scan_stitch [file join $::env(DESIGN_DIR) scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}
