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

set stage $::env(STAGE)
set failures 0
set pending [pending_keys $::env(PENDING)]

proc read_file { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# worst setup and hold of each mode and corner, one timing session each
# before the clock tree the clocks are ideal and hold is not yet repaired, so only setup is judged there
puts "slack"
foreach path $::env(SLACK_FILES) {
  if { ![file exists $path] } {
    puts "  FAIL no slack file $path"
    incr failures
    continue
  }
  set figures [string trim [read_file $path]]
  set known [expr { [string is list $figures] && [llength $figures] % 2 == 0 }]
  foreach {name type} {mode wordchar corner wordchar setup double setup_ends integer hold double hold_ends integer} {
    if { $known && !([dict exists $figures $name] && [string is $type -strict [dict get $figures $name]]) } {
      set known 0
    }
  }
  if { !$known } {
    puts "  FAIL no worst setup and hold slack in $path"
    incr failures
    continue
  }
  dict with figures {
    judge ${stage}_setup_${mode}_$corner [expr { $setup < 0 }] \
      [format "%s %s worst setup %+.1f ps, %d ends below 0" $mode $corner $setup $setup_ends]
    set summary [format "%s %s worst hold %+.1f ps, %d ends below 0" $mode $corner $hold $hold_ends]
    if { $stage eq "routed" } {
      judge ${stage}_hold_${mode}_$corner [expr { $hold < 0 }] $summary
    } else {
      puts "  $summary, not judged before the clock tree"
    }
  }
}

# router violations, one 'violation type' entry each in the router's report
if { $stage eq "routed" } {
  puts "router"
  if { ![file exists $::env(DRC_REPORT)] } {
    puts "  FAIL no router report $::env(DRC_REPORT)"
    incr failures
  } else {
    set violations [regexp -all -line {^violation type:} [read_file $::env(DRC_REPORT)]]
    judge routed_drc [expr { $violations > 0 }] "$violations router violations"
  }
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

# an input port that drives nothing is listed as well, once the flow has taken its dangling buffer away
set unread {}
set kept {}
foreach pin $endpoints {
  set name [string trim $pin]
  set port [$block findBTerm $name]
  if { $port ne "NULL" && [$port getIoType] eq "INPUT"
       && ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0) } {
    lappend unread $name
  } else {
    lappend kept $pin
  }
}
if { [llength $unread] > 0 } {
  puts "  [llength $unread] input ports drive nothing and time no path: [join $unread {, }]"
}
set endpoints $kept
set summary "[llength $endpoints] unconstrained endpoints"
if { [llength $endpoints] > 0 } {
  append summary ", such as [join [lmap pin [lrange $endpoints 0 4] { string trim $pin }] {, }]"
}
judge ${stage}_unconstrained_endpoints [expr { [llength $endpoints] > 0 }] $summary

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
judge ${stage}_illegal_macros [expr { [llength $faults] > 0 }] $summary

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
judge ${stage}_unconnected_supplies [expr { [llength $loose] > 0 }] $summary

# signal nets with two pins or more and no wire
if { $stage eq "routed" } {
  puts "nets"
  set open_nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      lappend open_nets [$net getName]
    }
  }
  set summary "[llength $open_nets] unrouted nets"
  if { [llength $open_nets] > 0 } {
    append summary ", such as [join [lrange $open_nets 0 4] {, }]"
  }
  judge routed_unrouted_nets [expr { [llength $open_nets] > 0 }] $summary
}

if { $failures > 0 } {
  puts "check_layout: $stage, $failures failures"
  exit 1
}
puts "check_layout: $stage, pass"
