# SRAM clock pins against the core_clk registers
# Each SRAM clock pin hangs alone on a leaf of the tree, behind the clock gate that runs the port only in the cycles
# in which it is selected. The tree builder balances the gate's clock input, not the pin behind it, and its wire
# estimates do not see the detour round the macros. On global routes a pin that comes after the latest register
# first has its gate take the clock one level up the tree, from the input of the leaf buffer that fed it.
# A pin that then comes more than SRAM_CLOCK_EARLY before the earliest register gets a delay cell, and one that still
# comes after the latest, or whose edge is slower than SRAM_CLOCK_SLEW, gets a stronger driver, so that the pins stay
# within the registers' spread and under their slew limit. A pin only a few ps early keeps its leaf: the delay cell
# (about 0.15 ns at ss) would put it among the latest sinks once routed.
proc sram_clock_gate_up {pin} {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
    -filter "direction == output"]]
  if {![string match *dlclkp* [get_property $driver ref_name]]} {
    return 0
  }
  set block [ord::get_db_block]
  set gate_clock [[$block findInst [get_full_name $driver]] findITerm CLK]
  set leaf_net [$gate_clock getNet]
  set leaf [$leaf_net getFirstOutput]
  if {$leaf eq "NULL"} {
    return 0
  }
  set leaf_inst [$leaf getInst]
  if {![string match sky130_fd_sc_hd__*buf* [[$leaf_inst getMaster] getName]]} {
    return 0
  }
  set parent_net [[$leaf_inst findITerm A] getNet]
  $gate_clock disconnect
  $gate_clock connect $parent_net
  # a leaf left with no load goes
  if {[llength [$leaf_net getITerms]] == 1} {
    $leaf disconnect
    [$leaf_inst findITerm A] disconnect
    odb::dbInst_destroy $leaf_inst
    odb::dbNet_destroy $leaf_net
  }
  return 1
}

proc sram_clock_trim {} {
  lassign [latency_summary [clock_sinks core_clk slow]] count least mean most
  set block [ord::get_db_block]
  set trimmed 0
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match sky130_sram_* [[$inst getMaster] getName]]} {
      lappend srams $inst
    }
  }
  foreach inst $srams {
    foreach port {clk0 clk1} {
      set pin [$inst getName]/$port
      set arrival [clock_arrival [get_pins $pin] core_clk slow]
      if {$arrival eq ""} {
        error "sram clock: no core_clk arrival at $pin"
      }
      set slew [tcl::mathfunc::max [get_property [get_pins $pin] slew_max_rise] \
        [get_property [get_pins $pin] slew_max_fall]]
      set changed 0
      if {$arrival > $most && [sram_clock_gate_up $pin]} {
        set changed 1
        estimate_parasitics -global_routing
        set late $arrival
        set arrival [clock_arrival [get_pins $pin] core_clk slow]
        puts [format "sram clock: %s at %.3f ns (registers up to %.3f ns), its gate takes the clock one level up: %.3f ns" \
          $pin $late $most $arrival]
        set slew [tcl::mathfunc::max [get_property [get_pins $pin] slew_max_rise] \
          [get_property [get_pins $pin] slew_max_fall]]
      }
      if {$arrival < $least - $::env(SRAM_CLOCK_EARLY)} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $pin] -net $net \
          -buffer_name sram_clock_delay -net_name sram_clock_delay
        puts [format "sram clock: %s at %.3f ns, more than %.3f ns before the earliest register at %.3f ns, gets a delay cell" \
          $pin $arrival $::env(SRAM_CLOCK_EARLY) $least]
        set changed 1
      } elseif {$arrival > $most || $slew > $::env(SRAM_CLOCK_SLEW)} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
          -filter "direction == output"]]
        set strong $::env(CLOCK_LEAF_STRONG_CELL)
        if {[string match *dlclkp* [get_property $driver ref_name]]} {
          set strong $::env(CLOCK_GATE_STRONG_CELL)
        }
        replace_cell $driver $strong
        puts [format "sram clock: %s at %.3f ns (registers up to %.3f ns), slew %.3f ns, gets a %s driver" \
          $pin $arrival $most $slew $strong]
        set changed 1
      }
      incr trimmed $changed
    }
  }
  puts "sram clock: $trimmed of the SRAM clock pins trimmed against registers at $least to $most ns"
}

# Registers behind a clock gate against the rest of core_clk, on extracted wires
# The tree builder balances a gate by its clock pin, and the gate's own delay into the registers that it drives comes
# on top. The clock nets of the gates taken one level up are returned, to be routed again.
proc clock_gate_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  for {set step 0} {$step < 8} {incr step} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match *dlclkp* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {__(clk)?(buf|inv)} $master]} {
      return ""
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  return ""
}

proc routed_clock_gate_trim {} {
  set sinks [clock_sinks core_clk slow]
  lassign [latency_summary $sinks] count least mean most
  set groups [dict create]
  foreach sink $sinks {
    lassign $sink pin - arrival
    set gate [clock_gate_of $pin]
    if {$gate ne ""} {
      dict lappend groups $gate $arrival
    }
  }
  set block [ord::get_db_block]
  set limit $::env(CLOCK_GATE_LATE)
  set rewired {}
  set late 0
  dict for {gate arrivals} $groups {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    if {$latest <= $mean + $limit} {
      continue
    }
    incr late
    set gate_clock [[$block findInst $gate] findITerm CLK]
    set leaf_net [$gate_clock getNet]
    set leaf [$leaf_net getFirstOutput]
    if {$leaf eq "NULL" || ![regexp {__(clk)?buf_\d+$} [[[$leaf getInst] getMaster] getName]]} {
      puts [format "clock gate: %s, %d registers up to %.3f ns (mean %.3f ns), has no leaf buffer" $gate \
        [llength $arrivals] $latest $mean]
      continue
    }
    set leaf_input [[$leaf getInst] findITerm A]
    set gain [expr {[clock_arrival [get_pins $gate/CLK] core_clk slow] - \
      [clock_arrival [get_pins [[$leaf getInst] getName]/A] core_clk slow]}]
    if {$earliest - $gain < $mean - $limit} {
      puts [format "clock gate: %s, %d registers %.3f to %.3f ns (mean %.3f ns), would gain %.3f ns one level up:\
        kept on its leaf" $gate [llength $arrivals] $earliest $latest $mean $gain]
      continue
    }
    set parent_net [$leaf_input getNet]
    foreach net [list $leaf_net $parent_net] {
      $net setDoNotTouch 0
    }
    $gate_clock disconnect
    $gate_clock connect $parent_net
    lappend rewired $leaf_net $parent_net
    puts [format "clock gate: %s, %d registers %.3f to %.3f ns (mean %.3f ns), takes its clock one level up from\
      %s, about %.3f ns earlier" $gate [llength $arrivals] $earliest $latest $mean [[$leaf getInst] getName] $gain]
  }
  puts "clock gate: [expr {[llength $rewired] / 2}] of $late late gates take their clock one level up, against\
    registers at [format %.3f $least] to [format %.3f $most] ns"
  return [lsort -unique $rewired]
}
