set corner $::env(CORNER)
set mode $::env(MODE)
set out_dir $::env(PATHS_DIR)
set stem $out_dir/$mode.$corner

# design and parasitics, extracted afresh as sign-off extracts them
set ::env(SPEF) $stem.spef
source [file join [file dirname [info script]] extract.tcl]
read_spef $stem.spef

# constraints
# the SDC asks for clock arrivals, after which the timer keeps each net's reduced model,
# so the SPEF is read again to bring the SDC's loads into it.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $stem.spef

source [file join [file dirname [info script]] path_read.tcl]

# worst paths of one kind
proc report_worst {side count} {
  global stem mode corner
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set ends [lrange [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] 0 [expr {$count - 1}]]
  if {[llength $ends] == 0} {
    puts "path_report: no $word paths in $mode at $corner"
    puts "path_report: FAIL"
    exit 1
  }
  set full [open $stem.$word.rpt w]
  set summary [open $stem.$word.txt w]
  puts $summary "$word paths of $mode at $corner, times in ps"
  puts $summary "clock arrivals at the launch and capture pins, and the skew that the path sees: capture plus crpr less launch"
  # a new search frees the path ends of the last, so only pins and slacks are kept
  set targets [lmap end $ends { list [$end pin] [$end slack] }]
  set rank 0
  foreach target $targets {
    lassign $target pin search_slack
    incr rank
    set endpoint [get_full_name $pin]
    sta::redirect_string_begin
    report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
    set text [sta::redirect_string_end]
    puts $full $text
    set path [read_path $text]
    set slack [format %.1f [expr {$search_slack * 1e12}]]
    if {abs($slack - [dict get $path slack]) > 0.15} {
      error "report of $endpoint gives slack [dict get $path slack], the search $slack"
    }
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set crpr [dict get $path crpr]
    if {$launch eq "" || $capture eq ""} {
      set clocks "launch [expr {$launch eq "" ? "-" : $launch}]  capture [expr {$capture eq "" ? "-" : [format %.1f $capture]}]  crpr $crpr  skew -"
    } else {
      set clocks [format "launch %.1f  capture %.1f  crpr %.1f  skew %.1f" $launch $capture $crpr [expr {$capture + $crpr - $launch}]]
    }
    puts $summary ""
    puts $summary [format "%d  slack %s  %s -> %s" $rank $slack [unit_of [dict get $path start]] [unit_of $endpoint]]
    puts $summary "   start   [dict get $path start]"
    puts $summary "   end     $endpoint"
    puts $summary "   clock   $clocks"
    set capture_cell [get_cells -quiet -of_objects $pin]
    if {[llength $capture_cell] && ![get_property $capture_cell is_memory]
        && [llength [get_pins -of_objects $capture_cell -filter "is_clock==1"]]
        && ![string match ICG* [get_property $capture_cell ref_name]]} {
      set onward [lindex [find_timing_paths -from $capture_cell -path_delay max -group_path_count 1 -sort_by_slack] 0]
      set onward [expr {$onward eq "" ? "-" : [format "%.1f to %s" [expr {[$onward slack] * 1e12}] [get_full_name [$onward pin]]]}]
      set held [lindex [find_timing_paths -to $capture_cell -path_delay min -group_path_count 1 -sort_by_slack] 0]
      set held [expr {$held eq "" ? "-" : [format %.1f [expr {[$held slack] * 1e12}]]}]
      puts $summary "   capture register: worst setup from it $onward, worst hold into it $held"
    }
    set stages [dict get $path stages]
    puts $summary [format "   stages  %d" [llength $stages]]
    set totals [lmap stage $stages { linsert $stage end [expr {[lindex $stage 2] + [lindex $stage 3]}] }]
    foreach stage [lrange [lsort -decreasing -real -index 4 $totals] 0 2] {
      lassign $stage pin cell cell_delay wire_delay
      puts $summary [format "   largest %-60s %-22s cell %6.1f  wire %6.1f" $pin $cell $cell_delay $wire_delay]
    }
  }
  close $full
  close $summary
}

# worst slack of each kind, for comparison with sign-off
set worst [open $stem.worst.txt w]
foreach side {max min} {
  set word [expr {$side eq "max" ? "setup" : "hold"}]
  set end [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$end eq ""} {
    puts "path_report: no $word paths in $mode at $corner"
    puts "path_report: FAIL"
    exit 1
  }
  set line [format "%-6s %-3s %-5s %7.1f ps  %s" $mode $corner $word [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  puts $worst $line
  puts "path_report: $line"
}
close $worst

if {$::env(SETUP_PATHS) > 0} {
  report_worst max $::env(SETUP_PATHS)
}
if {$::env(HOLD_PATHS) > 0} {
  report_worst min $::env(HOLD_PATHS)
}

if {[info exists ::env(MEMORY_CLOCK)] && $::env(MEMORY_CLOCK)} {
  source [file join [file dirname [info script]] memory_clock.tcl]
}
puts "path_report: $mode $corner, $extracted_nets extracted nets, reports in $stem.*"
