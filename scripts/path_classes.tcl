source [file join [file dirname [info script]] timing_session.tcl]

# a line of the class file holds a name and then the -from, -through and -to lists, each of them pairs of a kind
# (registers, pins, inputs or outputs) and a regular expression for the whole name. An empty list leaves its option
# out. A class that matches no object or no timed path fails the session, so that it is never read as met.
proc class_objects {kind pattern} {
  switch -- $kind {
    registers {
      set found {}
      foreach cell [all_registers -cells] {
        if {[regexp "^(?:$pattern)\$" [get_full_name $cell]]} {
          lappend found $cell
        }
      }
      return $found
    }
    pins {
      return [get_pins -quiet -regexp $pattern]
    }
    inputs {
      return [get_ports -quiet -regexp $pattern -filter "direction == input"]
    }
    outputs {
      return [get_ports -quiet -regexp $pattern -filter "direction == output"]
    }
  }
  error "unknown kind $kind in the class file"
}

set side [expr {$::env(CHECK_CORNER) eq "fast" ? "min" : "max"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set estimate [expr {$spef eq "" ? ", an estimate" : ""}]
puts "path classes: mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER), $check, layout $layout"
puts "path classes: parasitics $parasitics, constraints $::env(CHECK_SDC)"

set classes [open $::env(CHECK_CLASSES)]
set table [open $::env(CHECK_TABLE) w]
puts $table "mode\tcorner\tcheck\tclass\tslack_ns\tstartpoint\tendpoint"
set report $::env(CHECK_PATHS)
file delete $report
set failures 0
set count 0

while {[gets $classes line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  lassign $line name from through to
  incr count
  set options {}
  set missing 0
  foreach option {-from -through -to} spec [list $from $through $to] {
    if {[llength $spec] == 0} {
      continue
    }
    set objects {}
    foreach {kind pattern} $spec {
      set found [class_objects $kind $pattern]
      if {[llength $found] == 0} {
        puts "path classes: $name: no $kind match $pattern"
        set missing 1
      }
      lappend objects {*}$found
    }
    lappend options $option $objects
  }
  if {$missing} {
    incr failures
    continue
  }

  set paths [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "path classes: $name: no timed path"
    puts $table "$::env(CHECK_MODE)\t$::env(CHECK_CORNER)\t$check\t$name\tnone\t\t"
    incr failures
    continue
  }
  with_output_to_variable text {
    report_checks {*}$options -path_delay $side -group_path_count 1 -sort_by_slack \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3
  }
  set lines [lmap row [split $text "\n"] {
    if {![regexp {^(Startpoint|Endpoint): |slack \(} $row]} continue
    string trim $row
  }]
  if {[llength $lines] < 3} {
    puts "path classes: $name: the report of its worst path has no startpoint, endpoint or slack"
    incr failures
    continue
  }
  set path [lindex [lsort -real -index 0 [lmap one $paths {list [get_property $one slack] $one}]] 0 1]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]

  # the report is sorted by slack, so its first path must be the worst one found
  if {![regexp {^(-?[\d.]+)\s} [lindex $lines 2] -> reported] || abs($reported - $slack) > 0.0015} {
    puts "path classes: $name: the report's first path ([lindex $lines 2]) is not the worst, [format %.3f $slack] ns"
    incr failures
    continue
  }
  puts [format "path classes: %s: %s slack %.3f ns%s" $name $check $slack $estimate]
  foreach row [lrange $lines 0 2] {
    puts "path classes:     $row"
  }
  puts $table [format "%s\t%s\t%s\t%s\t%.3f\t%s\t%s" $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $name $slack \
    $start $end]
  set output [open $report a]
  puts $output "class $name\n$text"
  close $output
}
close $table
close $classes

if {$count == 0} {
  puts "path classes: the class file $::env(CHECK_CLASSES) names no class"
  incr failures
}
if {$failures > 0} {
  puts "PATH CLASSES FAIL"
  exit 1
}
puts "PATH CLASSES PASS"
