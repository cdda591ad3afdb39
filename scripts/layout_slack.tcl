set mode $::env(MODE)
set corner $::env(CORNER)

foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_db $::env(DESIGN_DB)
source flow/parasitics.tcl

# parasitics and constraints
# the SDC takes its port budgets' reference register from the clock arrivals as it is read, so the routed
# layout's SPEF is read ahead of it, and again after it for the loads that it sets
if { [info exists ::env(SPEF)] } {
  set ::clock_tree_built 1
  read_spef $::env(SPEF)
  read_sdc $::env(MODE_SDC)
  read_spef $::env(SPEF)
  set parasitics extracted
} else {
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement
  set parasitics estimated
}

# worst slack and failing ends of each check
set figures [list mode $mode corner $corner parasitics $parasitics]
foreach {check side} {setup max hold min} {
  set worst [format %.1f [sta::worst_slack -$side]]
  set ends [llength [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 \
    -endpoint_path_count 1]]
  lappend figures $check $worst ${check}_ends $ends
  puts "layout_slack: $mode $corner $check $worst ps, $ends ends below 0"
}

set channel [open $::env(SLACK) w]
puts $channel $figures
close $channel
