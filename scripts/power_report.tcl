set report_dir $::env(REPORT_DIR)
set annotation_limit $::env(ANNOTATION_LIMIT)

# design
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_db $::env(DESIGN_DB)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# activity
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
with_output_to_variable annotation { report_activity_annotation }
set stream [open $report_dir/annotation.rpt w]
puts -nonewline $stream $annotation
close $stream

set annotated 0
set unannotated -1
foreach line [split [string trim $annotation] "\n"] {
  if { [regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count] } {
    if { $source eq "unannotated" } {
      set unannotated $count
    } else {
      incr annotated $count
    }
  } elseif { ![regexp {^Annotated \d+ pin activities\.$} $line] } {
    puts "power_report: cannot parse the annotation line '$line'"
    exit 1
  }
}
if { $unannotated < 0 || $annotated + $unannotated == 0 } {
  puts "power_report: the annotation report gives no pin count"
  exit 1
}
set share [expr { 100.0 * $annotated / ($annotated + $unannotated) }]

# power by group
report_power -digits 4 > $report_dir/power.rpt
report_power -digits 6 -format json > $report_dir/groups.json
report_power -digits 6 -format json -instances [get_cells *] > $report_dir/instances.json

# cells with their group and nets, for the split by unit
set stream [open $report_dir/cells.tsv w]
foreach cell [get_cells *] {
  set outputs {}
  set inputs {}
  set clock_outputs 0
  foreach pin [get_pins -quiet -of_objects $cell] {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" || $net eq "NULL" } {
      continue
    }
    if { [get_property $pin direction] eq "output" } {
      lappend outputs [get_full_name $net]
      if { [llength [get_property $pin clocks]] > 0 } {
        incr clock_outputs
      }
    } else {
      lappend inputs [get_full_name $net]
    }
  }
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    set group macro
  } elseif { [llength $outputs] > 0 && $clock_outputs == [llength $outputs] } {
    set group clock
  } elseif { [get_property $cell is_sequential] } {
    set group sequential
  } else {
    set group combinational
  }
  puts $stream [join [list [get_full_name $cell] [get_property $cell ref_name] $group \
    [join $outputs " "] [join $inputs " "]] "\t"]
}
close $stream

puts [format "power_report: %d of %d pins annotated (%.2f%%), limit %s%%" \
  $annotated [expr { $annotated + $unannotated }] $share $annotation_limit]
if { $share < $annotation_limit } {
  puts "power_report: FAIL activity annotation below the limit"
  exit 1
}
