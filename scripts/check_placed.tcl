proc pending_keys { path } {
  set keys {}
  if { ![file exists $path] } {
    return $keys
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if { $line ne "" && ![string match "#*" $line] } {
      lappend keys [lindex [split $line] 0]
    }
  }
  close $channel
  return $keys
}

# A miss passes while signoff/pending lists its key, and a listed key with no miss fails, so the list stays current.
proc judge { key missed summary } {
  global pending failures
  set listed [expr { $key in $pending }]
  if { $missed && $listed } {
    puts "  pending $summary ($key)"
  } elseif { $missed } {
    puts "  FAIL $summary, and signoff/pending has no row $key"
    incr failures
  } elseif { $listed } {
    puts "  FAIL $summary, but signoff/pending still lists $key"
    incr failures
  } else {
    puts "  $summary"
  }
}

set failures 0
set pending [pending_keys $::env(PENDING)]

# setup slack at the slow corner
puts "slack"
set channel [open $::env(REPORT)]
set report [read $channel]
close $channel
if { ![regexp -line {^wns max (\S+)} $report -> wns] || ![string is double -strict $wns] } {
  puts "  FAIL no worst setup slack in $::env(REPORT)"
  incr failures
} else {
  judge placed_setup_slack [expr { $wns < 0 }] "worst setup slack $wns ps"
}

foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)
set block [ord::get_db_block]

# unconstrained endpoints, one pin a line
puts "endpoints"
set listing [file join $::env(WORK_DIR) unconstrained.txt]
check_setup -unconstrained_endpoints -verbose > $listing
set channel [open $listing]
set endpoints [lsearch -all -inline -regexp [split [read $channel] "\n"] {^\s+\S}]
close $channel
set summary "[llength $endpoints] unconstrained endpoints"
if { [llength $endpoints] > 0 } {
  append summary ", such as [join [lmap pin [lrange $endpoints 0 4] { string trim $pin }] {, }]"
}
judge placed_unconstrained_endpoints [expr { [llength $endpoints] > 0 }] $summary

# macros inside the die, on the manufacturing grid, overlapping nothing
puts "macros"
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
set boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set faults {}
foreach macro $macros {
  set name [$macro getName]
  if { [$macro getPlacementStatus] in {NONE UNPLACED} } {
    lappend faults "$name is not placed"
    continue
  }
  set box [$macro getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  if { $left < [$die xMin] || $bottom < [$die yMin] || $right > [$die xMax] || $top > [$die yMax] } {
    lappend faults "$name is outside the die"
  }
  if { $grid > 0 && ($left % $grid || $bottom % $grid || $right % $grid || $top % $grid) } {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other other_name other_left other_bottom other_right other_top
    if { $other_name ne $name && $other_left < $right && $other_right > $left
         && $other_bottom < $top && $other_top > $bottom } {
      lappend faults "$name overlaps $other_name"
      break
    }
  }
}
set summary "[llength $macros] macros, [llength $faults] illegal"
if { [llength $faults] > 0 } {
  append summary ": [join [lrange $faults 0 4] {, }]"
}
judge placed_illegal_macros [expr { [llength $faults] > 0 }] $summary

# supply pins of every instance on a supply net
puts "supplies"
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {POWER GROUND} } {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set summary "[llength $loose] unconnected supply pins"
if { [llength $loose] > 0 } {
  append summary ", such as [join [lrange $loose 0 4] {, }]"
}
judge placed_unconnected_supplies [expr { [llength $loose] > 0 }] $summary

if { $failures > 0 } {
  puts "check_placed: $failures failures"
  exit 1
}
puts "check_placed: pass"
