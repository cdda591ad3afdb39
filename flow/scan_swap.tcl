set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_en_port [$scan_block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 701 "scan_swap: no port scan_en"
}
set scan_en_net [$scan_en_port getNet]

# flops and their scan twins
set swap_list {}
set unscanned {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match DFFHQN* $master_name] } {
    set twin [$scan_db findMaster [string map {DFFHQN SDFH} $master_name]]
    if { $twin == "NULL" } {
      utl::error FLW 702 "scan_swap: $master_name has no scan twin"
    }
    lappend swap_list [list $inst $twin]
  } elseif { [string match DFF* $master_name] } {
    lappend unscanned "[$inst getName] ($master_name)"
  }
}
if { [llength $unscanned] > 0 } {
  utl::error FLW 703 "scan_swap: flops without a scan twin: [lrange $unscanned 0 9]"
}

# swap
# swapMaster refuses masters with other pins (ODB-0045), so every flop is
# rebuilt under its own name with its nets, place, group and region.
set swapped 0
foreach pair $swap_list {
  lassign $pair inst twin
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set module [$inst getModule]
  set dont_touch [$inst isDoNotTouch]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if { $status != "NONE" } {
    $scan_inst setPlacementStatus $status
  }
  if { $group != "NULL" } {
    $group addInst $scan_inst
  }
  if { $region != "NULL" } {
    $region addInst $scan_inst
  }
  if { $module != "NULL" && $module != [$scan_block getTopModule] } {
    $module addInst $scan_inst
  }
  if { $dont_touch } {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

# clock gates
# gates that synthesis inferred have SE tied low, which would stop the clock
# of their registers in shift, so they are moved onto scan_en.
set gates {}
foreach inst [$scan_block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set retied 0
set other_gates {}
foreach inst $gates {
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if { $net == $scan_en_net } {
    continue
  }
  set driver [expr { $net == "NULL" ? "NULL" : [$net getFirstOutput] }]
  if { $net != "NULL" && ($driver == "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]) } {
    lappend other_gates [$inst getName]
    continue
  }
  $enable disconnect
  $enable connect $scan_en_net
  incr retied
  if { $net == "NULL" || [$net getBTermCount] > 0 } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads == 0 } {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
if { [llength $other_gates] > 0 } {
  utl::warn FLW 705 "scan_swap: [llength $other_gates] clock gates keep an SE that is neither scan_en nor tied, such as [lrange $other_gates 0 4]"
}
utl::info FLW 704 "scan_swap: $swapped flops swapped, [llength $gates] clock gates, $retied of them moved from a tie onto scan_en"
