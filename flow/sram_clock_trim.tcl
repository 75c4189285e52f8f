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
