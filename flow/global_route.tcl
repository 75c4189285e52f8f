source flow/corners.tcl
read_db $::env(FLOW_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/stage_setup.tcl
source flow/stage_reports.tcl
source flow/clock_latency.tcl
source flow/sram_clock_trim.tcl
source flow/port_buffers.tcl
set reports $::env(FLOW_DIR)/reports

# fanout trees on their layers, their leaves aside
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK} && ![string match *_leaf* [$net getName]]} {
    lappend tree_nets [get_nets [$net getName]]
  }
}
keep_nets_on_layers $tree_nets $::env(FANOUT_TREE_LAYERS)
puts "fanout trees: [llength $tree_nets] nets on $::env(FANOUT_TREE_LAYERS)"

# global route
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
read_constraints_on_wires
global_route -start_incremental
sram_clock_trim
estimate_parasitics -global_routing
read_constraints_on_wires
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_OPTIONS)
repair_hold_on_fast_rules -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_OPTIONS)

# power recovery
# cells off the critical paths give back drive strength; slew, load and hold are then repaired again
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_design
repair_hold_on_fast_rules -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_OPTIONS)
buffer_bare_inputs $::env(PORT_BUFFER_CELL)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_congestion.rpt

# antennas
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $reports/5_1_grt_antenna.rpt
check_placement -verbose
global_connect

# reports
estimate_parasitics -global_routing
read_constraints_on_wires
stage_reports 5_1_grt

write_def $::env(FLOW_DIR)/5_1_grt.def
write_db $::env(FLOW_DIR)/5_1_grt.odb

