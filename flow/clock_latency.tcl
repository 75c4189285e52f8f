# latency of a register's rising clock edge at one corner, midway between early and late
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {[regexp "\\($clock \\^\\) r (-?\\d+\\.\\d+):(-?\\d+\\.\\d+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# register clock pins of a clock, with their x in microns and their latency at a corner
proc clock_sinks {clock corner} {
  set sinks {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *dlclkp* [get_property $cell ref_name]]} {
      continue
    }
    set latency [clock_arrival $pin $clock $corner]
    if {$latency eq ""} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set x [ord::dbu_to_microns [lindex [$inst getLocation] 0]]
    lappend sinks [list [get_full_name $pin] $x $latency]
  }
  return $sinks
}

proc latency_summary {sinks} {
  set values [lmap sink $sinks {lindex $sink 2}]
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  return [list $count [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# the clock tree's skew and latency at each corner, for the record and the reports
proc report_clock_latencies {clocks} {
  foreach corner {slow fast} {
    foreach clock $clocks {
      lassign [latency_summary [clock_sinks $clock $corner]] count least mean most
      puts [format "clock %s %s: %d registers, latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
        $clock $corner $count $least $most $mean [expr {$most - $least}]]
    }
  }
}

# the tree's cells from the clock pin of the westmost and the eastmost register of a clock back to its port
proc report_clock_reach {clock corner} {
  set sinks [lsort -real -index 1 [clock_sinks $clock $corner]]
  set block [ord::get_db_block]
  foreach sink [list [lindex $sinks 0] [lindex $sinks end]] {
    puts "clock $clock to [lindex $sink 0]"
    set iterm [$block findITerm [lindex $sink 0]]
    while {$iterm ne ""} {
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set arrival [clock_arrival [get_pins $pin] $clock $corner]
      lassign [$inst getLocation] x y
      puts [format "  %-56s %-28s x %7.1f y %7.1f  %s" $pin [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$arrival eq "" ? "" : [format "%.3f ns" $arrival]}]]
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      set iterm ""
      if {$driver ne ""} {
        foreach input [$driver getITerms] {
          set name "[$driver getName]/[[$input getMTerm] getName]"
          if {![$input isInputSignal]} {
            continue
          }
          foreach reaching [get_property [get_pins $name] clocks] {
            if {[get_property $reaching name] eq $clock} {
              set iterm $input
            }
          }
        }
      }
    }
  }
}
