source [file join [file dirname [info script]] timing_session.tcl]

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set failures 0
puts "sram slew: mode $mode, corner $corner, layout $layout, parasitics $parasitics"

# limits by pin class
set limits [dict create]
foreach {kind name} {data SRAM_SLEW_LIMIT clock SRAM_CLOCK_SLEW_LIMIT} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)] || $::env($name) <= 0} {
    error "no slew limit for the $kind pins in $name"
  }
  dict set limits $kind $::env($name)
}
set classes {
  addr {address data}
  wmask {mask data}
  din {data data}
  csb {{chip select} data}
  web {{write enable} data}
  clk {clock clock}
}

# macros, as the layout places them and as the timer knows them
set memories [get_cells -quiet -hierarchical * -filter "is_memory"]
set memory_names [lmap cell $memories {get_full_name $cell}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $memory_names} {
    puts "sram slew: [$inst getName] ([[$inst getMaster] getName]) is a macro with no memory in the libraries"
    incr failures
  }
}
if {[llength $memories] == 0} {
  puts "sram slew: the layout has no SRAM instance"
  puts "SRAM SLEW FAIL"
  exit 1
}

set table [open $::env(CHECK_TABLE) w]
puts $table "mode\tcorner\tinstance\tpin\tclass\trise_ns\tfall_ns\tlimit_ns\tdriver\tdriver_cell\tverdict"
set pin_count 0
set over_count 0

foreach entry [lsort -index 0 [lmap cell $memories {list [get_full_name $cell] $cell}]] {
  lassign $entry instance cell
  set pins [get_pins -quiet -of_objects $cell -filter "direction == input"]
  if {[llength $pins] == 0} {
    puts "sram slew: $instance ([get_property $cell ref_name]) has no input pin"
    incr failures
    continue
  }

  # every input pin, with the worst of each class
  array unset class_pins
  array unset class_over
  array unset class_worst
  foreach pin $pins {
    set name [get_property $pin lib_pin_name]
    set full_name [get_full_name $pin]
    regsub {\d*(\[\d+\])?$} $name "" stem
    if {![dict exists $classes $stem]} {
      puts "sram slew: $full_name is an input of no known class"
      incr failures
      continue
    }
    lassign [dict get $classes $stem] class kind
    set limit [dict get $limits $kind]
    incr pin_count

    # the timer gives an unconnected pin the net NULL
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      puts "sram slew: $full_name is not connected"
      incr failures
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_names [lmap driver $drivers {get_full_name $driver}]
    set driver_cells [lmap driver $drivers {get_property [get_cells -of_objects $driver] ref_name}]
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      lappend driver_names [get_full_name $port]
      lappend driver_cells port
    }
    if {[llength $driver_names] == 0} {
      puts "sram slew: $full_name has no driver on net [get_full_name $net]"
      incr failures
      continue
    }
    set driver [join $driver_names ,]
    set driver_cell [join $driver_cells ,]

    set slews {}
    foreach property {slew_max_rise slew_max_fall} {
      if {[catch {get_property $pin $property} slew] || ![string is double -strict $slew] || $slew <= 0
          || $slew > 1e6} {
        break
      }
      lappend slews $slew
    }
    if {[llength $slews] != 2} {
      puts "sram slew: $full_name has no slew that the timer can give ($property: $slew)"
      incr failures
      continue
    }
    lassign $slews rise fall
    set slew [expr {max($rise, $fall)}]
    set verdict [expr {$slew <= $limit ? "pass" : "FAIL"}]
    puts $table [format "%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.3f\t%s\t%s\t%s" $mode $corner $instance $name $class $rise \
      $fall $limit $driver $driver_cell $verdict]

    if {![info exists class_pins($class)]} {
      set class_pins($class) 0
      set class_over($class) 0
    }
    incr class_pins($class)
    if {$verdict ne "pass"} {
      incr class_over($class)
      incr over_count
      puts [format "sram slew pin: %s (%s) rise %.3f fall %.3f ns, limit %.3f, driver %s (%s)" $full_name $class \
        $rise $fall $limit $driver $driver_cell]
    }
    if {![info exists class_worst($class)] || $slew > [lindex $class_worst($class) 0]} {
      set class_worst($class) [list $slew $name $rise $fall $driver $driver_cell]
    }
  }

  foreach {stem entry} $classes {
    lassign $entry class kind
    if {![info exists class_pins($class)]} {
      continue
    }
    lassign $class_worst($class) slew name rise fall driver driver_cell
    set verdict [expr {$class_over($class) == 0 ? "pass" : "FAIL"}]
    puts [format "sram slew: %s %s, %d pins, worst %s rise %.3f fall %.3f ns from %s (%s), %d over %.3f: %s" \
      $instance $class $class_pins($class) $name $rise $fall $driver $driver_cell $class_over($class) \
      [dict get $limits $kind] $verdict]
  }
}
close $table

if {$pin_count == 0} {
  puts "sram slew: no input pin of an SRAM instance was found"
  incr failures
}
incr failures $over_count
puts "sram slew: [llength $memories] instances, $pin_count input pins, $over_count over their limit"

if {$failures > 0} {
  puts "SRAM SLEW FAIL"
  exit 1
}
puts "SRAM SLEW PASS"
