proc scan_report { order_name } {
  upvar $order_name chain_order
  set report_dir .
  if { [info exists ::env(REPORTS_DIR)] } {
    set report_dir $::env(REPORTS_DIR)
  }
  set chain_count [array size chain_order]
  set flop_count 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    incr flop_count [llength $chain_order($chain)]
  }

  set report [open $report_dir/scan_chains.rpt w]
  set order_file [open $report_dir/scan_order.rpt w]
  puts $report "chains $chain_count flops $flop_count"
  puts $report [format "%-6s %-7s %-9s %-40s %s" chain length inverted first last]
  puts $order_file [format "%-6s %-9s %-9s %s" chain position inverted flop]
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set order $chain_order($chain)
    set length [llength $order]
    puts $report [format "%-6d %-7d %-9d %-40s %s" $chain $length [expr { $length % 2 }] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    set position 0
    foreach inst $order {
      incr position
      puts $order_file [format "%-6d %-9d %-9d %s" $chain $position [expr { $position % 2 }] [$inst getName]]
    }
  }
  close $report
  close $order_file
}
