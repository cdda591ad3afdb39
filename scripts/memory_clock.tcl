set memory_report [open $stem.memory.txt w]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set clock_port [get_ports clk]
set port_box [[sta::sta_to_db_port $clock_port] getBBox]
set port_x [expr {[$port_box xCenter] / double($dbu)}]
set port_y [expr {[$port_box yCenter] / double($dbu)}]

proc location {pin} {
  global dbu
  lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc late {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# input and output pin of each cell from the clock port down to a net
set chains [dict create]
proc chain_to {net} {
  global chains clock_port
  set name [get_full_name $net]
  if {[dict exists $chains $name]} {
    return [dict get $chains $name]
  }
  if {[llength [get_ports -quiet -of_objects $net]]} {
    if {[get_full_name [get_ports -of_objects $net]] ne [get_full_name $clock_port]} {
      error "clock net $name starts at another port"
    }
    dict set chains $name {}
    return {}
  }
  set driver [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "clock net $name has [llength $driver] drivers"
  }
  set cell [get_cells -of_objects $driver]
  set input [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $input] > 1} {
    set input [get_pins -of_objects $cell -filter "direction==input&&is_clock==1"]
  }
  if {[llength $input] != 1} {
    error "no single clock input on the driver of $name"
  }
  set chain [concat [chain_to [get_nets -of_objects $input]] [list [list $input $driver]]]
  dict set chains $name $chain
  return $chain
}

proc cell_of {pin} {
  get_property [get_cells -of_objects $pin] ref_name
}

# registers of clk
set register_count 0
set levels [dict create]
set branch [dict create]
set register_late {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [string match ICG* [get_property $cell ref_name]]} continue
  if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk] < 0} continue
  set chain [chain_to [get_nets -of_objects $pin]]
  set depth [llength $chain]
  set gates [llength [lsearch -all -glob [lmap stage $chain { cell_of [lindex $stage 1] }] ICG*]]
  dict incr levels "$depth $gates"
  set arrival [late $pin]
  lappend register_late $arrival
  foreach stage $chain {
    dict lappend branch [get_full_name [get_nets -of_objects [lindex $stage 1]]] $arrival
  }
  incr register_count
}
if {$register_count == 0} {
  error "no registers on clk"
}
set mean [expr {[tcl::mathop::+ {*}$register_late] / $register_count}]
puts $memory_report "memory clock of func at $corner, late arrivals with derate, times in ps, distances in um, loads in fF"
puts $memory_report ""
puts $memory_report [format "clock port clk at (%.1f, %.1f)" $port_x $port_y]
puts $memory_report [format "registers on clk: %d, arrival %.1f to %.1f, mean %.1f" $register_count \
  [tcl::mathfunc::min {*}$register_late] [tcl::mathfunc::max {*}$register_late] $mean]
puts $memory_report "cells from the port to a register (buffers and clock gates, of which clock gates): count"
foreach key [lsort -dictionary [dict keys $levels]] {
  lassign $key depth gates
  puts $memory_report [format "  %d cells, %d clock gates: %d" $depth $gates [dict get $levels $key]]
}

# memory clock pins, stage by stage
set memory_pins {}
foreach cell [get_cells * -filter "is_memory==1"] {
  foreach pin [get_pins -of_objects $cell -filter "is_clock==1"] {
    lappend memory_pins $pin
  }
}
if {[llength $memory_pins] == 0} {
  error "no memory clock pins"
}
foreach pin $memory_pins {
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  set chain [chain_to $net]
  set arrival [late $pin]
  lassign [location $pin] x y
  set hung_name [get_full_name [get_nets -of_objects [lindex $chain end 0]]]
  puts $memory_report ""
  puts $memory_report [format "%s (%s) at (%.1f, %.1f), %.1f from the clock port: arrival %.1f, %d cells" \
    $name [cell_of $pin] $x $y [expr {abs($x - $port_x) + abs($y - $port_y)}] $arrival [llength $chain]]
  if {[dict exists $branch $hung_name]} {
    set siblings [dict get $branch $hung_name]
    puts $memory_report [format "  hung on %s, whose %d registers arrive at %.1f to %.1f, mean %.1f" $hung_name \
      [llength $siblings] [tcl::mathfunc::min {*}$siblings] [tcl::mathfunc::max {*}$siblings] \
      [expr {[tcl::mathop::+ {*}$siblings] / [llength $siblings]}]]
  } else {
    puts $memory_report "  hung on $hung_name, which clocks no register"
  }
  puts $memory_report [format "  %-34s %-20s %15s %7s %7s %7s %9s %7s" stage cell at input cell wire distance load]
  set sinks [concat [lmap stage [lrange $chain 1 end] { lindex $stage 0 }] [list $pin]]
  foreach stage $chain sink $sinks {
    lassign $stage input driver
    lassign [location $driver] driver_x driver_y
    lassign [location $sink] sink_x sink_y
    set load [expr {[[get_nets -of_objects $driver] capacitance [sta::cmd_scene] max] * 1e15}]
    puts $memory_report [format "  %-34s %-20s %7.1f %7.1f %7.1f %7.1f %7.1f %9.1f %7.1f" [get_full_name $driver] [cell_of $driver] \
      $driver_x $driver_y [late $input] [expr {[late $driver] - [late $input]}] [expr {[late $sink] - [late $driver]}] \
      [expr {abs($sink_x - $driver_x) + abs($sink_y - $driver_y)}] $load]
  }
}

# worst slack into and out of each memory
puts $memory_report ""
puts $memory_report "worst slack of paths into the memory pins and from their outputs"
puts $memory_report [format "  %-44s %-18s %7s %9s %9s %9s %9s" memory kind clock "in setup" "in hold" "out setup" "out hold"]
set memory_paths [open $stem.memory.rpt w]
foreach cell [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
    [get_cells * -filter "is_memory==1"]] {
  set name [get_full_name $cell]
  set inputs [get_pins -of_objects $cell -filter "direction==input&&is_clock==0"]
  set clock [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $cell -filter "is_clock==1"] { late $pin }]]
  set slacks {}
  foreach {side selection} [list max [list -to $inputs] min [list -to $inputs] max [list -from $cell] min [list -from $cell]] {
    set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$selection] 0]
    if {$end eq ""} {
      error "no [expr {$side eq "max" ? "setup" : "hold"}] paths at $name ($selection)"
    }
    lappend slacks [format %.1f [expr {[$end slack] * 1e12}]]
    sta::redirect_string_begin
    report_checks -path_delay $side {*}$selection -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
    puts $memory_paths [sta::redirect_string_end]
  }
  puts $memory_report [format "  %-44s %-18s %7.1f %9s %9s %9s %9s" $name [get_property $cell ref_name] $clock {*}$slacks]
}
close $memory_paths

# latest memory pin with a larger buffer of its own, as a what-if on this session only
set latest [lindex $memory_pins 0]
foreach pin $memory_pins {
  if {[late $pin] > [late $latest]} {
    set latest $pin
  }
}
set own [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $latest] -filter "direction==output"]]
set own_cell [get_property $own ref_name]
set before [late $latest]
puts $memory_report ""
foreach size {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
  if {$size eq $own_cell} continue
  replace_cell $own $size
  puts $memory_report [format "what-if: %s as %s in place of %s moves %s from %.1f to %.1f" \
    [get_full_name $own] $size $own_cell [get_full_name $latest] $before [late $latest]]
}
replace_cell $own $own_cell
close $memory_report
