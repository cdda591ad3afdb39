proc scan_sequence { members } {
  global scan_x scan_y scan_order
  set current [lindex $scan_order end]
  while { [llength $members] > 0 } {
    set best 0
    set best_distance -1
    set index 0
    foreach inst $members {
      set distance [expr { abs($scan_x($inst) - $scan_x($current)) + abs($scan_y($inst) - $scan_y($current)) }]
      if { $best_distance < 0 || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $members $best]
    lappend scan_order $current
    set members [lreplace $members $best $best]
  }
}

proc scan_branch { inst depth } {
  set path $::scan_path($::scan_leaf($inst))
  lindex $path [expr { min($depth, [llength $path] - 1) }]
}

# flops split by the clock net that feeds them at this depth of the tree, root first
proc scan_visit { members depth } {
  global scan_x scan_y scan_order scan_last scan_leaf
  set parts [dict create]
  foreach inst $members {
    dict lappend parts [scan_branch $inst $depth] $inst
  }
  set final_branch [scan_branch $scan_last $depth]
  while { [dict size $parts] > 0 } {
    set current [lindex $scan_order end]
    set current_branch [scan_branch $current $depth]
    set best ""
    set best_distance -1
    dict for { branch flops } $parts {
      if { $branch eq $final_branch && [dict size $parts] > 1 } {
        continue
      }
      if { $branch eq $current_branch } {
        set best $branch
        break
      }
      foreach inst $flops {
        set distance [expr { abs($scan_x($inst) - $scan_x($current)) + abs($scan_y($inst) - $scan_y($current)) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best $branch
          set best_distance $distance
        }
      }
    }
    set flops [dict get $parts $best]
    dict unset parts $best
    set deeper 0
    foreach inst $flops {
      if { $scan_leaf($inst) ne $best } {
        set deeper 1
      }
    }
    if { $deeper } {
      scan_visit $flops [expr { $depth + 1 }]
    } else {
      scan_sequence $flops
    }
  }
}

proc scan_figures { order } {
  global scan_x scan_y scan_leaf scan_path
  set cross 0
  set distant 0
  set length 0
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    if { $scan_leaf($inst) ne $scan_leaf($previous) } {
      incr cross
      if { [lindex $scan_path($scan_leaf($inst)) end-1] ne [lindex $scan_path($scan_leaf($previous)) end-1] } {
        incr distant
      }
    }
    incr length [expr { abs($scan_x($inst) - $scan_x($previous)) + abs($scan_y($inst) - $scan_y($previous)) }]
    set previous $inst
  }
  list $cross $distant $length
}

global scan_x scan_y scan_leaf scan_path scan_order scan_last
set scan_block [ord::get_db_block]
set dbu [$scan_block getDbUnitsPerMicron]

# chains as stitched, traced back from every scan input
set chain_count 0
while { [$scan_block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set flop_count 0
foreach inst [$scan_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  incr flop_count
  set net [[$inst findITerm SI] getNet]
  while { 1 } {
    if { $net == "NULL" } {
      utl::error FLW 721 "scan_reorder: [$inst getName] has an open scan input"
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set port [lindex [$net getBTerms] 0]
      if { $port == "" || ![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain] } {
        utl::error FLW 722 "scan_reorder: scan input of [$inst getName] comes from no scan_in port"
      }
      set chain_first($chain) $inst
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match SDFH* $master] && [[$driver getMTerm] getName] == "QN" } {
      set chain_next($source) $inst
      set chain_tap($source) [[$inst findITerm SI] getNet]
      break
    }
    if { ![regexp {^(BUF|HB|INV|CKINV)} $master] } {
      utl::error FLW 723 "scan_reorder: scan input of [$inst getName] is driven through $master [$source getName]"
    }
    foreach iterm [$source getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  set box [$inst getBBox]
  set scan_x($inst) [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set scan_y($inst) [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set scan_leaf($inst) [[$inst findITerm CLK] getNet]
  if { $scan_leaf($inst) == "NULL" } {
    utl::error FLW 726 "scan_reorder: [$inst getName] has no clock"
  }
}

# clock nets from the root down to every leaf
foreach leaf [lsort -unique [lmap inst [array names scan_leaf] { set scan_leaf($inst) }]] {
  set path {}
  set net $leaf
  while { $net != "NULL" && [llength $path] < 64 } {
    set path [linsert $path 0 $net]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set net NULL
    foreach iterm [[$driver getInst] getITerms] {
      set input [$iterm getNet]
      if { [$iterm isInputSignal] && $input != "NULL" && ([$input getSigType] == "CLOCK" || [[$iterm getMTerm] getName] == "CLK") } {
        set net $input
        break
      }
    }
  }
  set scan_path($leaf) $path
}

# new order of each chain
# each chain follows the clock tree: the flops of one leaf net run together, as do the leaves of one
# buffer, and so on up to the root. At every level the next branch is the one nearest the flop before.
# Links between leaves then mostly meet at a near buffer, where the derated branches differ least.
# The first and last flops stay, so the port buffers and the check on the last flop keep what the
# stitch gave them.
set cross_before 0
set cross_after 0
set distant_before 0
set distant_after 0
set length_before 0
set length_after 0
set chained 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { ![info exists chain_first($chain)] } {
    utl::error FLW 724 "scan_reorder: scan_in\[$chain\] reaches no scan flop"
  }
  set old_order [list $chain_first($chain)]
  while { [info exists chain_next([lindex $old_order end])] } {
    lappend old_order $chain_next([lindex $old_order end])
    if { [llength $old_order] > $flop_count } {
      utl::error FLW 725 "scan_reorder: chain $chain loops"
    }
  }
  incr chained [llength $old_order]
  set first [lindex $old_order 0]
  set last [lindex $old_order end]

  set scan_order [list $first]
  set scan_last $last
  scan_visit [lrange $old_order 1 end-1] 0
  if { $last ne $first } {
    lappend scan_order $last
  }
  set chain_order($chain) $scan_order

  lassign [scan_figures $old_order] cross distant length
  incr cross_before $cross
  incr distant_before $distant
  incr length_before $length
  lassign [scan_figures $scan_order] cross distant length
  incr cross_after $cross
  incr distant_after $distant
  incr length_after $length
}
if { $chained != $flop_count } {
  utl::error FLW 726 "scan_reorder: [expr { $flop_count - $chained }] of $flop_count scan flops are in no chain"
}

# restitch
# each flop keeps the net that fed the scan input after it, so the buffers that the placement's repair put
# between a flop's output and its scan load stay where they are and go on shielding the functional path.
set relinked 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous [lindex $chain_order($chain) 0]
  foreach inst [lrange $chain_order($chain) 1 end] {
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] != $chain_tap($previous) } {
      $scan_input disconnect
      $scan_input connect $chain_tap($previous)
      incr relinked
    }
    set previous $inst
  }
}

source [file join $::env(DESIGN_DIR) scan_report.tcl]
scan_report chain_order

set links [expr { $flop_count - $chain_count }]
utl::info FLW 727 "scan_reorder: $relinked of $links links relinked"
utl::info FLW 728 [format "scan_reorder: links across leaf clock nets %d before, %d after, of them across parent nets %d before, %d after" \
  $cross_before $cross_after $distant_before $distant_after]
utl::info FLW 729 [format "scan_reorder: chain wire %.0f um before, %.0f um after (flop to flop, Manhattan)" \
  [expr { double($length_before) / $dbu }] [expr { double($length_after) / $dbu }]]
