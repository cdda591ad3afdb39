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
