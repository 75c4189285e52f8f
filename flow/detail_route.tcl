source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/stage_setup.tcl
source flow/stage_reports.tcl
set reports $::env(FLOW_DIR)/reports

# detailed routing starts only from global routes that nearly meet timing
estimate_parasitics -global_routing
read_constraints_on_wires
foreach {side limit} [list max $::env(ROUTE_SETUP_LIMIT) min $::env(ROUTE_HOLD_LIMIT)] {
  set worst [get_property [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0] slack]
  if {$worst < -$limit} {
    error [format "route: worst %s slack %.3f ns on the global routes, more than %.3f ns short, so detailed routing\
      does not start" [expr {$side eq "max" ? "setup" : "hold"}] $worst $limit]
  }
}

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

# decoupling cells and fill, checked against the wires
# A tie cell gets plain fill on the sites that its padding kept free, since a decoupling cell there would break npc.2
# as other cells do. The fill placement would not heed the padding.
set block [ord::get_db_block]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set flank_master [[ord::get_db] findMaster $::env(TIE_FLANK_CELL)]
set flank_width [$flank_master getWidth]
set flanks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TIE_CELL)} {
    continue
  }
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - $flank_width}] [$box xMax]] {
    set free 1
    foreach span [dict get $occupied [$box yMin]] {
      if {[lindex $span 0] < $x + $flank_width && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      set flank [odb::dbInst_create $block $flank_master "TIE_FLANK_$flanks"]
      $flank setOrient [$inst getOrient]
      $flank setLocation $x [$box yMin]
      $flank setPlacementStatus PLACED
      incr flanks
    }
  }
}
puts "fill: $flanks plain fill cells beside tie cells"
set_placement_padding -masters $::env(TIE_CELL) -left 0 -right 0
filler_placement -prefix FILLER_ [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/5_route_drc_filled.rpt

# the extraction drops the router's patches, so the database is written first
write_def $::env(FLOW_DIR)/5_route.def
write_db $::env(FLOW_DIR)/5_route.odb

# reports
extract_corners 5_route
read_constraints_on_wires
stage_reports 5_route
