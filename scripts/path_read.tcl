# top-level instance of a pin, and the ring unit inside the keystream unit
proc unit_of {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port
  }
  if {[regexp {^(u_keystream\.u_ring\.g_unit\[\d+\])\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

# one path report split into clock arrivals and stages
proc read_path {text} {
  set path [dict create start {} end {} launch {} capture {} crpr 0.0 slack {} stages {}]
  set section header
  set edge_time 0.0
  set wire 0.0
  set stages {}
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set path start $start
      continue
    }
    if {[regexp {^Endpoint: (\S+)} $line -> end]} {
      dict set path end $end
      continue
    }
    if {[regexp {^(Path Group|Path Type):|^\s+\(.*\)$|^Fanout\s+Cap|^-+$|^\s*$} $line]} {
      continue
    }
    if {[regexp {^\s*(?:(\d+)\s+(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)$} \
           $line -> fanout cap slew delay time edge pin cell]} {
      if {$section eq "launch"} {
        if {[string first "[dict get $path start]/" $pin] == 0} {
          dict set path launch $time
          set section data
        }
      } elseif {$section eq "data"} {
        if {$cell eq "out" || $pin eq [dict get $path end] || [string first "[dict get $path end]/" $pin] == 0} {
          lappend stages [list $pin $cell 0.0 $delay]
        } elseif {$fanout ne "" && $cell ne "in"} {
          lappend stages [list $pin $cell $delay $wire]
        }
        set wire $delay
      } elseif {$section eq "capture"} {
        dict set path capture [expr {$time - $edge_time}]
      } else {
        error "pin line outside a path: $line"
      }
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+input external delay$} $line -> delay time]} {
      dict set path launch [expr {$time - $delay}]
      set section data
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(.+)$} $line -> delay time what]} {
      if {[regexp {^clock \S+ \((rise|fall) edge\)$} $what]} {
        set edge_time $time
        if {$section eq "header"} {
          set section launch
        }
      } elseif {$what eq "clock reconvergence pessimism"} {
        dict set path crpr $delay
      } elseif {![regexp {^(clock source latency|clock uncertainty|library \S+ time|max_delay|min_delay|output external delay|clock gating \S+ time)$} $what]} {
        error "cannot parse line: $line"
      }
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$} $line -> time what]} {
      if {$what eq "data arrival time"} {
        set section capture
      } elseif {[string match slack* $what]} {
        dict set path slack $time
      }
      continue
    }
    error "cannot parse line: $line"
  }
  if {[dict get $path slack] eq "" || [dict get $path end] eq "" || [llength $stages] == 0} {
    error "incomplete path report from [dict get $path start]"
  }
  dict set path stages $stages
  return $path
}
