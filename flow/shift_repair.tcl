# func mode holds scan_en and scan_mode constant, so the flow's own repair never sees two things that shift mode has:
# the slews of the scan enable tree, and the hold of chain links from the APB clock's tree into the core clock's.
# this stage repairs both on the built tree, in a session of its own, because its constraints must not reach 4_cts.sdc.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
source $::env(SHIFT_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# chain links in shift
report_worst_slack -min
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
report_worst_slack -min
report_worst_slack -max
detailed_placement

# scan enable tree, timed only once the port is free. Placement estimates read its long leaf nets
# far below extraction, so they are judged on a global route, as the flow's own repair is.
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(SHIFT_SLEW_MARGIN)
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 1 [get_ports scan_en]

detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
