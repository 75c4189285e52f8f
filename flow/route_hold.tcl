source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/stage_setup.tcl
source flow/stage_reports.tcl
source flow/clock_latency.tcl
source flow/clock_balance.tcl
set reports $::env(FLOW_DIR)/reports
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLOW_DIR)/5_route_$corner.spef
}
read_constraints_on_wires

# core_clk balanced again on the extracted wires (flow/clock_balance.tcl)
clock_balance core_clk $reports

# hold on the extracted wires
set worst [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
puts [format "route hold: worst hold slack %.3f ns on the extracted wires" $worst]

# Hold read on the global routes and on the extracted wires differs by up to 0.15 ns at the crossings into the
# control domain, so a few of these ends miss hold once extracted. Delay cells go in at those ends. Every other
# cell stays where it is, and only the nets of new and resized cells are routed again.
if {$worst < $::env(ROUTE_HOLD_MARGIN)} {
  foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [lindex [dict get $start $name] 1] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
      $inst setPlacementStatus [lindex [dict get $start $name] 0]
    }
  }

  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_2_hold_congestion.rpt
  detailed_route -output_drc $reports/5_2_hold_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  check_antennas -report_file $reports/5_2_hold_antenna.rpt
  filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
  global_connect
  puts "route hold: [llength $changed] cells added or resized, [dict size $touched] nets routed again"
}
check_placement -verbose
drt::check_drc -output_file $reports/5_2_hold_drc_filled.rpt

write_def $::env(FLOW_DIR)/5_2_hold.def
write_db $::env(FLOW_DIR)/5_2_hold.odb

# reports
extract_corners 5_2_hold
read_constraints_on_wires
stage_reports 5_2_hold
