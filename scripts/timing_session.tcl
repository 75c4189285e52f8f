# register clock pins behind each clock port, with the buffers and inverters on the way. A pin that several
# ports reach belongs to the first port of the list.
proc clock_sinks {ports} {
  set sinks [dict create]
  set network [dict create]
  foreach port $ports {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
      error "clock port $port has no net"
    }
    set front [list [list $net 0 0]]
    set seen [dict create [get_full_name $net] 1]
    while {[llength $front] > 0} {
      set front [lassign $front entry]
      lassign $entry net buffers inverted
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        dict set network $pin $port
        if {[get_property $pin is_register_clock]} {
          if {![dict exists $sinks $pin]} {
            dict set sinks $pin [list $port $buffers $inverted]
          }
          continue
        }
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        set next_buffers $buffers
        set next_inverted $inverted
        if {[get_property $cell is_buffer]} {
          incr next_buffers
        } elseif {[get_property $cell is_inverter]} {
          incr next_buffers
          set next_inverted [expr {!$inverted}]
        } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
          continue
        }
        foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          dict set network $output $port
          set next [get_nets -quiet -of_objects $output]
          # an antenna load's output is left unconnected
          if {$next ne "" && $next ne "NULL" && ![dict exists $seen [get_full_name $next]]} {
            dict set seen [get_full_name $next] 1
            lappend front [list $next $next_buffers $next_inverted]
          }
        }
      }
    }
  }
  return [list $sinks $network]
}

# libraries of one corner and the layout
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  error "no layout $layout"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(CHECK_MACRO_LEFS) {
    read_lef $lef
  }
  read_def $layout
}

# clock trees
set clock_ports $::env(CHECK_CLOCK_PORTS)
lassign [clock_sinks $clock_ports] sinks clock_network
set tree_built 0
dict for {pin entry} $sinks {
  if {[lindex $entry 1] > 0} {
    set tree_built 1
    break
  }
}

# parasitics
set spef $::env(CHECK_SPEF)
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "no SPEF $spef"
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  estimate_parasitics -placement
  set parasitics "estimated from placement, since no SPEF was given"
}

# constraints, with the port budgets taken from the tree once it is built. The timer has no query for a clock
# slew limit, so the SDC's set_max_transition calls are recorded on the way.
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits $args
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
