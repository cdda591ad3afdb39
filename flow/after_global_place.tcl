# scan chain stitch, by location
set scan_stitch [file join $::env(DESIGN_DIR) scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
}
