source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set skew_limit $::env(CHECK_SKEW_LIMIT)
set failures 0
puts "clock report: mode $mode, corner $corner, layout $layout, parasitics $parasitics"

# clock slew limits by clock name
set slew_limits [dict create]
foreach statement $clock_slew_limits {
  set value ""
  foreach word $statement {
    if {[string is double -strict $word]} {
      set value $word
      break
    }
  }
  foreach clock [lindex $statement end] {
    set name [get_name $clock]
    if {![dict exists $slew_limits $name] || $value < [dict get $slew_limits $name]} {
      dict set slew_limits $name $value
    }
  }
}

set table [open $::env(CHECK_TABLE) w]
puts $table "mode\tcorner\ttree\tclocks\tsinks\tmin_ns\tmax_ns\tmean_ns\tskew_ns"
set means [dict create]

foreach port $clock_ports {
  set pins {}
  set buffered 0
  dict for {pin entry} $sinks {
    lassign $entry owner buffers inverted
    if {$owner eq $port} {
      lappend pins [list $pin $inverted]
      if {$buffers > 0} {
        incr buffered
      }
    }
  }
  if {[llength $pins] == 0} {
    puts "clock report: $port reaches no register"
    incr failures
    continue
  }
  if {$buffered == 0} {
    puts "clock report: $port has no clock tree ([llength $pins] sinks, none behind a clock buffer)"
    incr failures
    continue
  }
  if {$buffered < [llength $pins]} {
    set bare [expr {[llength $pins] - $buffered}]
    puts "clock report: $port reaches $bare of its [llength $pins] sinks without a buffer"
  }

  # latest arrival of the rising clock edge at each sink
  set clocks {}
  set arrivals {}
  set unclocked 0
  foreach entry $pins {
    lassign $entry pin inverted
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {$name ni $clocks} {
        lappend clocks $name
      }
    }
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  if {$unclocked > 0 || [llength $arrivals] == 0} {
    puts "clock report: $port has $unclocked sinks that no clock reaches in mode $mode"
    incr failures
    continue
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest earliest_pin
  lassign [lindex $arrivals end] latest latest_pin
  set total 0.0
  foreach entry $arrivals {
    set total [expr {$total + [lindex $entry 0]}]
  }
  set mean [expr {$total / [llength $arrivals]}]
  set skew [expr {$latest - $earliest}]
  dict set means $port $mean
  set verdict [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "clock report: %s tree (%s), %d sinks, insertion delay min %.3f max %.3f mean %.3f ns, skew %.3f ns\
(limit %.3f): %s" $port [join $clocks ", "] [llength $arrivals] $earliest $latest $mean $skew $skew_limit $verdict]
  puts "clock report:     earliest $earliest_pin, latest $latest_pin"
  puts $table [format "%s\t%s\t%s\t%s\t%d\t%.4f\t%.4f\t%.4f\t%.4f" $mode $corner $port [join $clocks ","] \
    [llength $arrivals] $earliest $latest $mean $skew]

  # slew at every pin of the tree, where the SDC limits it
  set limit ""
  foreach name $clocks {
    if {[dict exists $slew_limits $name] && ($limit eq "" || [dict get $slew_limits $name] < $limit)} {
      set limit [dict get $slew_limits $name]
    }
  }
  if {$limit eq ""} {
    continue
  }
  set worst 0.0
  set worst_pin ""
  set over 0
  set checked 0
  dict for {pin owner} $clock_network {
    if {$owner ne $port} {
      continue
    }
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  set verdict [expr {$over == 0 ? "pass" : "FAIL"}]
  if {$over > 0} {
    incr failures
  }
  puts [format "clock report: %s tree slew over %d pins, worst %.3f ns at %s, %d over the limit of %.3f ns: %s" \
    $port $checked $worst $worst_pin $over $limit $verdict]
}
close $table

if {[dict size $slew_limits] == 0} {
  puts "clock report: the SDC sets no clock slew limit (set_max_transition -clock_path),\
    so clock-pin slew is not judged"
}
if {[dict size $means] == 2} {
  lassign [dict keys $means] first second
  puts [format "clock report: mean insertion delay of the %s tree less the %s tree: %.3f ns" $first $second \
    [expr {[dict get $means $first] - [dict get $means $second]}]]
}

if {$failures > 0} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
