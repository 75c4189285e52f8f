source [file join [file dirname [info script]] timing_session.tcl]

# each revision adds logic behind one of these paths, so they keep setup slack in reserve
set reserves {
  accumulator 2.5 {u_accumulator\.acc_sum\[\d+\].*} {}
  rotator 1.0 {u_rotator_[ab]\.(cosine|sine|product)_\w+\[\d+\].*} {u_rotator_[ab]\.phase_q\[5[2-9]\].*}
}

set failures 0
set estimate [expr {$spef eq "" ? ", an estimate" : ""}]
set clocks [expr {$tree_built ? "propagated through the tree" : "ideal, since the layout has no clock tree"}]
puts "reserve: mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER), layout $layout"
puts "reserve: parasitics $parasitics, clocks $clocks"
set report $::env(CHECK_PATHS)
file delete $report

foreach {name target endpoints startpoints} $reserves {
  set ends [get_cells -quiet -regexp $endpoints]
  if {[llength $ends] == 0} {
    puts "reserve: $name: no register matches $endpoints"
    incr failures
    continue
  }
  set options [list -to $ends]
  if {$startpoints ne ""} {
    set starts [get_cells -quiet -regexp $startpoints]
    if {[llength $starts] == 0} {
      puts "reserve: $name: no register matches $startpoints"
      incr failures
      continue
    }
    lappend options -from $starts
  }
  if {[catch {find_timing_paths {*}$options -path_delay max} paths] || [llength $paths] == 0} {
    puts "reserve: $name: no timed path into [llength $ends] registers"
    incr failures
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
  set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  set verdict [expr {$slack >= $target ? "pass" : "FAIL"}]
  if {$verdict ne "pass"} {
    incr failures
  }
  puts [format "reserve: %s: setup slack %.3f ns%s (at least %.1f): %s" $name $slack $estimate $target $verdict]
  puts "reserve:     from $start to $end"
  report_checks {*}$options -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    >> $report
}

if {$failures > 0} {
  puts "RESERVE FAIL"
  exit 1
}
puts "RESERVE PASS"
