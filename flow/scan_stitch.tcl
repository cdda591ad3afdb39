proc scan_serpentine { flops reverse } {
  set count [llength $flops]
  if { $count == 0 } {
    return {}
  }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr { max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) }]
  set height [expr { max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) }]
  set bands [expr { max(1, int(round(sqrt($count * double($height) / $width)))) }]
  set by_y [lsort -integer -index 2 $flops]
  if { $reverse } {
    set by_y [lreverse $by_y]
  }
  set order {}
  for { set band 0 } { $band < $bands } { incr band } {
    set first [expr { $band * $count / $bands }]
    set last [expr { ($band + 1) * $count / $bands - 1 }]
    set row [lsort -integer -index 1 [lrange $by_y $first $last]]
    if { $band % 2 == 1 } {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

proc scan_split { flops index sizes } {
  set sorted [lsort -integer -index $index $flops]
  set parts {}
  set first 0
  foreach size $sizes {
    lappend parts [lrange $sorted $first [expr { $first + $size - 1 }]]
    incr first $size
  }
  return $parts
}

# the port or cell whose clock a flop takes, through clock gates, buffers and inverters
proc scan_clock_source { inst } {
  set iterm [$inst findITerm CLK]
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set bterms [$net getBTerms]
      return [expr { [llength $bterms] ? [[lindex $bterms 0] getName] : "" }]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if { [string match ICG* $master] } {
      set iterm [$cell findITerm CLK]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set iterm [$cell findITerm A]
    } else {
      return [$cell getName]
    }
  }
  return ""
}

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# ports
set chain_count 0
while { [$scan_block findBTerm "scan_in\[$chain_count\]"] != "NULL" } {
  incr chain_count
}
if { $chain_count == 0 } {
  utl::error FLW 711 "scan_stitch: no scan_in ports"
}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  if { [$scan_block findBTerm "scan_out\[$chain\]"] == "NULL" } {
    utl::error FLW 712 "scan_stitch: scan_in\[$chain\] has no scan_out\[$chain\]"
  }
}

# scan flops
set flops {}
foreach inst [$scan_block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![$inst isPlaced] } {
    utl::error FLW 713 "scan_stitch: [$inst getName] is not placed"
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 714 "scan_stitch: [$inst getName] is already stitched"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if { $flop_count < $chain_count } {
  utl::error FLW 715 "scan_stitch: $flop_count scan flops for $chain_count chains"
}

# lengths
set lengths {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  lappend lengths [expr { $flop_count / $chain_count + ($chain < $flop_count % $chain_count) }]
}

# chains in order of their pins from west to east
set pin_order {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set x 0
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set bterm [$scan_block findBTerm $port]
    if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
      set box [$bterm getBBox]
      set x [expr { $x + [$box xMin] + [$box xMax] }]
    }
  }
  lappend pin_order [list $chain $x]
}
set chains [lmap item [lsort -integer -index 1 $pin_order] { lindex $item 0 }]

# regions, columns west to east, each split south to north
set columns 1
for { set candidate 1 } { $candidate <= $chain_count } { incr candidate } {
  if { $chain_count % $candidate == 0 && $candidate * $candidate <= $chain_count } {
    set columns $candidate
  }
}
set core [$scan_block getCoreArea]
if { [$core dx] > [$core dy] } {
  set columns [expr { $chain_count / $columns }]
}
set rows [expr { $chain_count / $columns }]

set column_sizes {}
for { set column 0 } { $column < $columns } { incr column } {
  set size 0
  foreach chain [lrange $chains [expr { $column * $rows }] [expr { ($column + 1) * $rows - 1 }]] {
    incr size [lindex $lengths $chain]
  }
  lappend column_sizes $size
}

set sync_patterns {*sync*}
if { [info exists ::env(SCAN_SYNC_CELLS)] } {
  set sync_patterns $::env(SCAN_SYNC_CELLS)
}

# the scan ports are timed on the core clock, so a chain's first and last flops take that clock itself, not the
# APB clock through its mux
set scan_clock clk
if { [info exists ::env(SCAN_CLOCK_PORT)] } {
  set scan_clock $::env(SCAN_CLOCK_PORT)
}

set column 0
foreach column_flops [scan_split $flops 1 $column_sizes] {
  set column_chains [lrange $chains [expr { $column * $rows }] [expr { ($column + 1) * $rows - 1 }]]
  set row_sizes [lmap chain $column_chains { lindex $lengths $chain }]
  foreach chain $column_chains region_flops [scan_split $column_flops 2 $row_sizes] {
    set half [expr { ([llength $region_flops] + 1) / 2 }]
    lassign [scan_split $region_flops 1 [list $half [expr { [llength $region_flops] - $half }]]] west east
    set order [concat [scan_serpentine $west 0] [scan_serpentine $east 1]]
    set order [lmap flop $order { lindex $flop 0 }]

    # the first flop takes the scan clock
    for { set position 0 } { $position < [llength $order] } { incr position } {
      if { [scan_clock_source [lindex $order $position]] == $scan_clock } {
        break
      }
    }
    if { $position == [llength $order] } {
      utl::error FLW 718 "scan_stitch: chain $chain holds no flop on $scan_clock"
    }
    if { $position != 0 } {
      set moved [lindex $order $position]
      set order [linsert [lreplace $order $position $position] 0 $moved]
    }

    # the last flop takes the scan clock and is no synchronizer stage
    set last [expr { [llength $order] - 1 }]
    for { set position $last } { $position > 0 } { incr position -1 } {
      set name [[lindex $order $position] getName]
      set is_sync 0
      foreach pattern $sync_patterns {
        if { [string match $pattern $name] } {
          set is_sync 1
        }
      }
      if { !$is_sync && [scan_clock_source [lindex $order $position]] == $scan_clock } {
        break
      }
    }
    if { $position == 0 } {
      utl::error FLW 716 "scan_stitch: chain $chain has no second flop on $scan_clock outside the synchronizers"
    }
    if { $position != $last } {
      set moved [lindex $order $position]
      set order [lreplace $order $position $position]
      lappend order $moved
    }
    set chain_order($chain) $order
  }
  incr column
}

# stitch
set buffer_cell {BUFx2_ASAP7_75t_L A Y}
if { [info exists ::env(MIN_BUF_CELL_AND_PORTS)] } {
  set buffer_cell $::env(MIN_BUF_CELL_AND_PORTS)
}
lassign $buffer_cell buffer_name buffer_in buffer_out
set buffer_master [$scan_db findMaster $buffer_name]
set dead_nets {}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set in_net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
  set in_loads [$in_net getITerms]
  if { [llength $in_loads] == 1 } {
    set port_buffer [[lindex $in_loads 0] getInst]
    if { [string match BUF* [[$port_buffer getMaster] getName]] } {
      set in_net [[$port_buffer findITerm $buffer_out] getNet]
    }
  }

  set previous $in_net
  set position 0
  foreach inst $chain_order($chain) {
    incr position
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    if { [$qn getNet] == "NULL" } {
      $qn connect [odb::dbNet_create $scan_block "scan_chain${chain}_$position"]
    }
    set previous [$qn getNet]
  }

  # scan_out is tied low until now
  set out_net [[$scan_block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set driver_in [[$driver getInst] findITerm $buffer_in]
    lappend dead_nets [$driver_in getNet]
    $driver_in disconnect
    $driver_in connect $previous
  } else {
    if { $driver != "NULL" } {
      $driver disconnect
      lappend dead_nets [$driver getNet]
    }
    set port_buffer [odb::dbInst_create $scan_block $buffer_master "scan_out${chain}_buffer"]
    [$port_buffer findITerm $buffer_in] connect $previous
    [$port_buffer findITerm $buffer_out] connect $out_net
    $port_buffer setLocation {*}[[lindex $chain_order($chain) end] getLocation]
    $port_buffer setPlacementStatus PLACED
  }
}

# tie cells left without loads
foreach net [lsort -unique $dead_nets] {
  if { $net == "NULL" || [$net getBTermCount] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 0 } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if { [$net getITermCount] == 0 } {
    odb::dbNet_destroy $net
  }
}

# report
source [file join $::env(DESIGN_DIR) scan_report.tcl]
scan_report chain_order

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::info FLW 717 "scan_stitch: $flop_count flops in $chain_count chains of $shortest to $longest"
