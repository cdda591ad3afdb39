set corner $::env(CORNER)
set mode $::env(MODE)

# design
if { [info exists ::env(LEF_FILES)] } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
if { [info exists ::env(DEF)] } {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# openSTA passes no edge through an ICG whose SE is held at 1, which would
# leave every gated register unclocked in shift. The enable is freed here,
# which changes no delay on the clock paths.
catch { unset_case_analysis [get_ports scan_en] }

# parasitics
if { [info exists ::env(SPEF)] } {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated"
}

# sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  if { ![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend sinks [get_full_name $pin]
  }
}
foreach cell [get_cells * -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    lappend sinks [get_full_name $pin]
  }
}

set unclocked {}
set mixed 0
foreach name [lsort -unique $sinks] {
  set pin [get_pins $name]
  set group [expr { [get_property [get_cells -of_objects $pin] is_memory] ? "srams" : "registers" }]
  set clocks [get_property $pin clocks]
  if { [llength $clocks] == 0 } {
    lappend unclocked $name
    continue
  }
  if { [llength $clocks] > 1 } {
    incr mixed
  }
  set arrival_late [get_property $pin arrival_max_rise]
  set arrival_early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $arrival_late] || abs($arrival_late) > 1e6 } {
    lappend unclocked $name
    continue
  }
  foreach clock $clocks {
    set clock_name [get_name $clock]
    lappend late($clock_name,$group) $arrival_late
    lappend early($clock_name,$group) $arrival_early
  }
}

# figures
set limit [expr { [info exists ::env(LATENCY_LIMIT)] ? $::env(LATENCY_LIMIT) : "" }]
set limited_clocks [expr { [info exists ::env(LATENCY_CLOCKS)] ? $::env(LATENCY_CLOCKS) : "clk" }]
set failed 0
puts [format "%-6s %-6s %-6s %-10s %7s %9s %9s %9s  %s" corner mode clock sinks count earliest latest skew limit]
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set all_late {}
  set all_early {}
  foreach group {registers srams all} {
    if { $group == "all" } {
      set group_late $all_late
      set group_early $all_early
    } elseif { [info exists late($clock,$group)] } {
      set group_late $late($clock,$group)
      set group_early $early($clock,$group)
      lappend all_late {*}$group_late
      lappend all_early {*}$group_early
    } else {
      continue
    }
    if { [llength $group_late] == 0 } {
      continue
    }
    set latest [tcl::mathfunc::max {*}$group_late]
    set skew [expr { $latest - [tcl::mathfunc::min {*}$group_late] }]
    set verdict -
    if { $limit != "" && [lsearch -exact $limited_clocks $clock] >= 0 } {
      set verdict $limit
      if { $latest > $limit } {
        set verdict "$limit over"
        set failed 1
      }
    }
    puts [format "%-6s %-6s %-6s %-10s %7d %9.1f %9.1f %9.1f  %s" $corner $mode $clock $group \
      [llength $group_late] [tcl::mathfunc::min {*}$group_early] $latest $skew $verdict]
  }
}
if { $mixed > 0 } {
  puts "clock_latency: $mixed sinks see more than one clock in $mode, and their figures are the worst of them"
}
if { [llength $unclocked] > 0 } {
  puts "clock_latency: [llength $unclocked] sinks get no clock in $mode, such as [lrange $unclocked 0 4]"
  set failed 1
}
puts "clock_latency: $corner $mode, $parasitics parasitics, times in ps"

if { $failed } {
  puts "clock_latency: FAIL"
  exit 1
}
