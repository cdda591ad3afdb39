proc setting { name default } {
  global flow_settings
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { [dict exists $flow_settings $name] } {
    return [dict get $flow_settings $name]
  }
  return $default
}

proc fail { message } {
  global failures
  puts "  FAIL $message"
  incr failures
}

proc pending_keys { path } {
  set keys {}
  if { $path == "" || ![file exists $path] } {
    return $keys
  }
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if { $line != "" && ![string match "#*" $line] } {
      lappend keys [lindex [split $line] 0]
    }
  }
  close $channel
  return $keys
}

proc utilization { block } {
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set core [$block getCoreArea]
  return [expr { $area / ([$core dx] * double([$core dy])) }]
}

proc buffer_like { master } {
  return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc scan_next { net chain } {
  set frontier [list [list $net 0]]
  set found {}
  for { set depth 0 } { $depth < 16 && [llength $frontier] > 0 } { incr depth } {
    set next_frontier {}
    foreach item $frontier {
      lassign $item current inversions
      foreach bterm [$current getBTerms] {
        if { [$bterm getName] == "scan_out\[$chain\]" } {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] == "SI" } {
          lappend found [list flop $inst $inversions]
        } elseif { [buffer_like $master] } {
          set output [[$inst getFirstOutput] getNet]
          if { $output != "NULL" } {
            set step [string match *INV* [$master getName]]
            lappend next_frontier [list $output [expr { $inversions + $step }]]
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

set failures 0

# flow settings, literal values only
set flow_settings {}
if { [info exists ::env(FLOW_CONFIG)] } {
  set config [open $::env(FLOW_CONFIG)]
  while { [gets $config line] >= 0 } {
    if { [regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*([^$#]*?)\s*$} $line -> name value] } {
      dict set flow_settings $name $value
    }
  }
  close $config
}

# design
foreach lef [setting LEF_FILES {}] {
  read_lef $lef
}
read_def [setting DEF {}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# outline
puts "outline"
set reference [setting OUTLINE_REFERENCE {}]
if { $reference == "" } {
  fail "no OUTLINE_REFERENCE for the die"
} else {
  set channel [open $reference]
  set text [read $channel]
  close $channel
  if { ![regexp -line {^size = \[([0-9.]+), ([0-9.]+)\]$} $text -> width height] } {
    fail "no size in $reference"
  } else {
    set die_width [expr { double([$die dx]) / $dbu }]
    set die_height [expr { double([$die dy]) / $dbu }]
    puts [format "  die %.3f by %.3f um, reference %.3f by %.3f um" $die_width $die_height $width $height]
    if { abs($die_width - $width) > 0.0005 || abs($die_height - $height) > 0.0005 || [$die xMin] != 0 || [$die yMin] != 0 } {
      fail "the die differs from the outline of $reference"
    }
  }
}
set start_def [setting FLOORPLAN_DEF {}]
if { $start_def == "" } {
  fail "no FLOORPLAN_DEF for the starting utilization"
} else {
  set start_db [odb::dbDatabase_create]
  foreach lef [setting LEF_FILES {}] {
    odb::read_lef $start_db $lef
  }
  set start_block [[odb::read_def [$start_db getTech] $start_def] getBlock]
  set start [utilization $start_block]
  set target [setting UTILIZATION_TARGET 0.63]
  puts [format "  starting utilization %.1f%% (target %.0f%%)" [expr { 100 * $start }] [expr { 100 * $target }]]
  # a miss passes while the pending list names it, and a listed key that is met fails
  set pending [setting PENDING {}]
  set off [expr { abs($start - $target) > 0.01 }]
  set listed [expr { "starting_utilization" in [pending_keys $pending] }]
  if { $off && $listed } {
    puts "  pending starting utilization is more than a point off (starting_utilization in $pending)"
  } elseif { $off } {
    fail "starting utilization is more than a point off"
  } elseif { $listed } {
    fail "starting utilization is within a point, but $pending still lists starting_utilization"
  }
}
set aspect [expr { double([$core dx]) / [$core dy] }]
set aspect_target [setting ASPECT_TARGET 1.4]
foreach {name target} [list START_UTILIZATION [expr { round(100 * [setting UTILIZATION_TARGET 0.63]) }] \
  CORE_WIDTH_OVER_HEIGHT $aspect_target] {
  if { [dict exists $flow_settings $name] } {
    puts "  flow setting $name [dict get $flow_settings $name]"
    if { [dict get $flow_settings $name] != $target } {
      fail "$name is not $target"
    }
  }
}
puts [format "  core %.2f x %.2f um, aspect ratio %.3f (target %s)" \
  [expr { double([$core dx]) / $dbu }] [expr { double([$core dy]) / $dbu }] $aspect $aspect_target]
if { abs($aspect - $aspect_target) > 0.01 } {
  fail "aspect ratio"
}

# macros
puts "macros"
set band_patterns [setting BAND_MACROS {fakeram_*}]
set corner_patterns [setting CORNER_MACROS {fakeregfile_*}]
set north_margin [expr { round([setting NORTH_MARGIN 10] * $dbu) }]
set halo_x [expr { round([setting MACRO_ROWS_HALO_X 0] * $dbu) }]
set halo_y [expr { round([setting MACRO_ROWS_HALO_Y 0] * $dbu) }]
set core_mid_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set core_mid_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set macros {}
set band_orients {}
set band_boxes {}
set band_count 0
set corner_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { ![$inst isFixed] && [$inst getPlacementStatus] != "PLACED" } {
    fail "$name is not placed"
  }
  if { [matches_any [$master getName] $band_patterns] } {
    incr band_count
    lappend band_orients [$inst getOrient]
    lappend band_boxes [list [$box yMin] [$box yMax] [$master getHeight]]
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] == "SIGNAL" } {
        set pin_box [$iterm getBBox]
        lappend pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      }
    }
    if { [llength $pin_x] > 0 && [tcl::mathfunc::max {*}$pin_x] > [$box xMin] + $dbu } {
      fail "$name has pins away from its west edge"
    }
  } elseif { [matches_any [$master getName] $corner_patterns] } {
    incr corner_count
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    if { $x < $core_mid_x || $y > $core_mid_y } {
      fail "$name is not in the south-east"
    }
  }
}
if { $band_count > 0 } {
  set band_bottom [tcl::mathfunc::min {*}[lmap item $band_boxes { lindex $item 0 }]]
  set band_top [tcl::mathfunc::max {*}[lmap item $band_boxes { lindex $item 1 }]]
  set tallest [tcl::mathfunc::max {*}[lmap item $band_boxes { lindex $item 2 }]]
  puts [format "  band from %.2f to %.2f um, core top %.2f um" [expr { double($band_bottom) / $dbu }] \
    [expr { double($band_top) / $dbu }] [expr { double([$core yMax]) / $dbu }]]
  if { $band_top < [$core yMax] - $north_margin } {
    fail "the band stands [expr { double([$core yMax] - $band_top) / $dbu }] um below the north edge"
  }
  # the two memories of a stack stand up to 2 um apart
  if { $band_top - $band_bottom > $tallest + 2 * $dbu } {
    fail "band macros do not form one band"
  }
}
set orients [lsort -unique $band_orients]
puts "  $band_count band macros ([join $orients {, }]), $corner_count register files"
if { [llength $orients] > 1 } {
  fail "band macros differ in orientation"
}
if { $band_count == 0 } {
  fail "no band macros"
}

# keep-outs
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if { $halo != "NULL" } {
    lappend keepouts [list [$inst getName] [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
      [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]]
  } else {
    lappend keepouts [list [$inst getName] [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  }
}
if { [llength $macros] > 0 && $halo_x == 0 && $halo_y == 0 && [[lindex $macros 0] getHalo] == "NULL" } {
  fail "macros have no keep-out"
}
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr intruders
      break
    }
  }
}
set overlaps 0
for { set first 0 } { $first < [llength $macros] } { incr first } {
  set a [[lindex $macros $first] getBBox]
  for { set second [expr { $first + 1 }] } { $second < [llength $macros] } { incr second } {
    set b [[lindex $macros $second] getBBox]
    if { [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax] } {
      incr overlaps
    }
  }
}
set covered_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr covered_rows
      break
    }
  }
}
puts [format "  keep-outs %.2f x %.2f um: %d cells and %d rows inside, %d macro overlaps" \
  [expr { double($halo_x) / $dbu }] [expr { double($halo_y) / $dbu }] $intruders $covered_rows $overlaps]
if { $intruders > 0 || $covered_rows > 0 || $overlaps > 0 } {
  fail "keep-outs"
}

# pins
puts "pins"
set sides {
  west {M4 {hdr_* in_*}}
  east {M4 {out_* cpl_* ack_*}}
  south {M5 {apb_* pclk presetn clk rst_n scan_*}}
}
set misplaced 0
set counts {west 0 east 0 south 0 north 0}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side rule} $sides {
    if { [matches_any $name [lindex $rule 1]] } {
      set expected $side
      set layer [lindex $rule 0]
    }
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    fail "$name is not placed"
    continue
  }
  set box [$bterm getBBox]
  set side north
  if { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  }
  dict incr counts $side
  set pin_layers {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend pin_layers [[$pin_box getTechLayer] getName]
    }
  }
  if { $expected == "" } {
    fail "$name has no side"
  } elseif { $side != $expected || [lsort -unique $pin_layers] != $layer } {
    incr misplaced
    if { $misplaced <= 10 } {
      fail "$name on the $side edge on [lsort -unique $pin_layers], expected $expected on $layer"
    }
  }
}
puts "  [join [lmap {side count} $counts { format "%s %d" $side $count }] {, }], $misplaced misplaced"
if { $misplaced > 10 } {
  fail "[expr { $misplaced - 10 }] more pins misplaced"
}
set clock_port [$block findBTerm clk]
if { $clock_port != "NULL" && [$clock_port getFirstPinPlacementStatus] != "NONE" } {
  set box [$clock_port getBBox]
  set offset [expr { (([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu }]
  puts [format "  clk %.1f um from the middle of the south edge" $offset]
  if { abs($offset) > 0.05 * [$die dx] / $dbu } {
    fail "clk is not at the middle of the south edge"
  }
}

# routing layers
puts "layers"
set top_layer [setting MAX_ROUTING_LAYER {}]
puts "  MAX_ROUTING_LAYER $top_layer"
if { $top_layer != "M7" } {
  fail "MAX_ROUTING_LAYER must be M7"
}
set high_nets {}
set def_file [open [setting DEF {}]]
set in_nets 0
set net_name ""
while { [gets $def_file line] >= 0 } {
  if { [regexp {^NETS } $line] } {
    set in_nets 1
  } elseif { [regexp {^END NETS} $line] } {
    break
  } elseif { $in_nets } {
    regexp {^\s*-\s+(\S+)} $line -> net_name
    if { [regexp {(^|\s)(M8|M9)(\s|_|$)} $line] } {
      lappend high_nets $net_name
    }
  }
}
close $def_file
set high_nets [lsort -unique $high_nets]
puts "  [llength $high_nets] signal nets on M8 or M9"
if { [llength $high_nets] > 0 } {
  fail "signal wires on M8 or M9, such as [lrange $high_nets 0 4]"
}

# scan chains
puts "scan"
set chain_count 0
while { [$block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
set sync_patterns [setting SCAN_SYNC_CELLS {*sync*}]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}
set lengths {}
set stitched 0
set report_lines {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set last ""
  set ended 0
  while { 1 } {
    set found [scan_next $net $chain]
    if { [llength $found] != 1 } {
      fail "chain $chain breaks or forks after [expr { $last == "" ? "scan_in" : [$last getName] }]"
      break
    }
    lassign [lindex $found 0] kind object steps
    incr inversions $steps
    if { $kind == "port" } {
      set ended 1
      break
    }
    if { [info exists visited([$object getName])] } {
      fail "chain $chain loops at [$object getName]"
      break
    }
    set visited([$object getName]) $chain
    incr length
    incr inversions
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  incr stitched $length
  if { $ended && $last != "" && [matches_any [$last getName] $sync_patterns] } {
    fail "chain $chain ends on synchronizer flop [$last getName]"
  }
  lappend report_lines [list $chain $length [expr { $inversions % 2 }]]
}
if { $chain_count > 0 } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
} else {
  set shortest 0
  set longest 0
}
puts "  $chain_count chains of $shortest to $longest flops, $stitched of $scan_flops scan flops stitched"
if { $chain_count != [setting SCAN_CHAINS 16] } {
  fail "$chain_count chains"
}
if { $longest - $shortest > 1 } {
  fail "chains differ by [expr { $longest - $shortest }] flops"
}
if { $stitched != $scan_flops } {
  fail "[expr { $scan_flops - $stitched }] scan flops are in no chain"
}

set chain_report [setting SCAN_REPORT {}]
if { $chain_report != "" && ![file exists $chain_report] } {
  fail "no chain report $chain_report"
} elseif { $chain_report != "" } {
  set report [open $chain_report]
  set reported {}
  while { [gets $report line] >= 0 } {
    if { [regexp {^(\d+)\s+(\d+)\s+(\d+)\s} $line -> chain length inverted] } {
      lappend reported [list $chain $length $inverted]
    }
  }
  close $report
  if { $reported != $report_lines } {
    fail "the chain report does not match the design"
  } else {
    puts "  chain report agrees on lengths and inversion"
  }
}

# scan enable tree
set scan_en [$block findBTerm scan_en]
if { $scan_en == "NULL" } {
  fail "no scan_en port"
} else {
  set frontier [list [list [$scan_en getNet] 0]]
  set buffers 0
  set levels 0
  set widest 0
  set enables 0
  set inverted 0
  while { [llength $frontier] > 0 && $levels < 32 } {
    set next_frontier {}
    foreach item $frontier {
      lassign $item net inversions
      set loads 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [[$iterm getMTerm] getName] == "SE" } {
          incr enables
          incr inverted [expr { $inversions % 2 }]
        } elseif { [buffer_like $master] } {
          incr buffers
          set step [string match *INV* [$master getName]]
          lappend next_frontier [list [[$inst getFirstOutput] getNet] [expr { $inversions + $step }]]
        }
      }
      set widest [expr { max($widest, $loads) }]
    }
    set frontier $next_frontier
    incr levels
  }
  set enable_pins 0
  foreach inst [$block getInsts] {
    if { [$inst findITerm SE] != "NULL" } {
      incr enable_pins
    }
  }
  set fanout_limit [setting SCAN_EN_FANOUT 64]
  puts "  scan_en tree: $buffers buffers in $levels levels, fanout at most $widest, $enables of $enable_pins enable pins"
  if { $inverted > 0 } {
    fail "scan_en arrives inverted at $inverted enable pins"
  }
  if { $enables != $enable_pins } {
    fail "[expr { $enable_pins - $enables }] enable pins are off the scan_en tree"
  }
  if { $widest > $fanout_limit } {
    fail "a scan_en net drives $widest pins, more than $fanout_limit"
  }
}

if { $failures > 0 } {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
