# SRAM clock pins against the core_clk registers
# Each SRAM clock pin hangs alone on a leaf of the tree, and the tree builder balances it from wire estimates that
# do not see the detour round the macros. On global routes a pin that comes more than SRAM_CLOCK_EARLY before the
# earliest register gets a delay cell, and one that comes after the latest, or whose edge is slower than
# SRAM_CLOCK_SLEW, gets a stronger leaf buffer, so that the pins stay within the registers' spread and under their
# slew limit. A pin only a few ps early keeps its leaf: the delay cell (about 0.15 ns at ss) would put it among the
# latest sinks once routed.
proc sram_clock_trim {} {
  lassign [latency_summary [clock_sinks core_clk slow]] count least mean most
  set block [ord::get_db_block]
  set trimmed 0
  foreach inst [$block getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach port {clk0 clk1} {
      set pin [$inst getName]/$port
      set arrival [clock_arrival [get_pins $pin] core_clk slow]
      if {$arrival eq ""} {
        error "sram clock: no core_clk arrival at $pin"
      }
      set slew [tcl::mathfunc::max [get_property [get_pins $pin] slew_max_rise] \
        [get_property [get_pins $pin] slew_max_fall]]
      if {$arrival < $least - $::env(SRAM_CLOCK_EARLY)} {
        set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $pin] -net $net \
          -buffer_name sram_clock_delay -net_name sram_clock_delay
        puts [format "sram clock: %s at %.3f ns, more than %.3f ns before the earliest register at %.3f ns, gets a delay cell" \
          $pin $arrival $::env(SRAM_CLOCK_EARLY) $least]
        incr trimmed
      } elseif {$arrival > $most || $slew > $::env(SRAM_CLOCK_SLEW)} {
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] \
          -filter "direction == output"]]
        replace_cell $driver $::env(CLOCK_LEAF_STRONG_CELL)
        puts [format "sram clock: %s at %.3f ns (registers up to %.3f ns), slew %.3f ns, gets a %s leaf" \
          $pin $arrival $most $slew $::env(CLOCK_LEAF_STRONG_CELL)]
        incr trimmed
      }
    }
  }
  puts "sram clock: $trimmed of the SRAM clock pins trimmed against registers at $least to $most ns"
}
