source flow/corners.tcl
read_db $::env(FLOW_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source flow/stage_setup.tcl
source flow/clock_latency.tcl
source flow/fanout_tree.tcl
source flow/stage_reports.tcl

# buffer trees for the scan enable and the resets, whose repair chains would otherwise cross the die
set fanout_tree_roots {}
foreach net [high_fanout_nets] {
  build_fanout_tree $net fanout_tree
}
freeze_fanout_trees $fanout_tree_roots
detailed_placement
estimate_parasitics -placement

# clock gates
# Most gates drive their registers with no buffer behind them, and the tree builder balances a gate by its clock
# pin. With the RTL's smallest gate cell the registers behind the small gates came up to 0.17 ns after the mean at
# ss, so every gate takes the strongest cell before the tree is built.
set stronger 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *dlclkp* $master] && $master ne $::env(CLOCK_GATE_STRONG_CELL)} {
    replace_cell [get_cells [$inst getName]] $::env(CLOCK_GATE_STRONG_CELL)
    incr stronger
  }
}
puts "clock gates: $stronger gates take $::env(CLOCK_GATE_STRONG_CELL)"
detailed_placement

# clock trees
# The test clock mux passes core_clk to the control registers in test mode only. Its core_clk input is taken off
# while the trees are built, so that these registers form the tree of ctl_clk and are not balanced through a path
# that functional mode never uses. The mux stays beside the two clock pins.
set block [ord::get_db_block]
set mux [$block findInst $::env(CLOCK_MUX)]
set test_clock [$mux findITerm $::env(CLOCK_MUX_TEST_INPUT)]
set test_clock_net [$test_clock getNet]
$test_clock disconnect
$mux setPlacementStatus FIRM
clock_tree_synthesis {*}$::env(CLOCK_TREE_OPTIONS)
$mux setPlacementStatus PLACED
$test_clock connect $test_clock_net
report_cts

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ctl_clk latency matched to core_clk in the west region
# The delay cells follow the mux, so that the control registers keep the match in test mode, when core_clk
# reaches them through the mux. That way is a little slower than the one from ctl_clk, so the cells aim at the
# middle of the two.
proc west_latency_gap {} {
  set control [clock_sinks ctl_clk slow]
  set reach [tcl::mathfunc::max {*}[lmap sink $control {lindex $sink 1}]]
  set core {}
  foreach sink [clock_sinks core_clk slow] {
    if {[lindex $sink 1] <= $reach} {
      lappend core $sink
    }
  }
  set core_mean [lindex [latency_summary $core] 2]
  set_case_analysis 1 [get_pins $::env(CLOCK_MUX)/S]
  set test {}
  foreach sink $control {
    lappend test [list [lindex $sink 0] [lindex $sink 1] [clock_arrival [lindex $sink 0] core_clk slow]]
  }
  set_case_analysis 0 [get_pins $::env(CLOCK_MUX)/S]
  set functional_gap [expr {$core_mean - [lindex [latency_summary $control] 2]}]
  set test_gap [expr {$core_mean - [lindex [latency_summary $test] 2]}]
  puts [format "clock match: ctl_clk %.3f ns, core_clk through the mux %.3f ns ahead of core_clk" \
    $functional_gap $test_gap]
  expr {($functional_gap + $test_gap) / 2}
}

lassign [$mux getLocation] mux_x mux_y
set delay_location [list [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]]
set gap [west_latency_gap]
set step 0.0
set delay_cells {}
while {$gap > $::env(CLOCK_MATCH_TOLERANCE) && $gap > $step / 2} {
  set mux_output [get_full_name [get_nets -of_objects [get_pins $::env(CLOCK_MUX)/X]]]
  lappend delay_cells [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net $mux_output -location $delay_location \
    -buffer_name ctl_clk_delay -net_name ctl_clk_delay]
  estimate_parasitics -placement
  set remaining [west_latency_gap]
  set step [expr {$gap - $remaining}]
  set gap $remaining
  if {$step <= 0 || [llength $delay_cells] > 40} {
    error "clock match: a delay cell on ctl_clk did not move its latency ([llength $delay_cells] cells)"
  }
}
set_dont_touch $delay_cells
puts [format "clock match: %d delay cells" [llength $delay_cells]]
detailed_placement

# the clock gates' test enables join the scan enable tree where the clock trees left the gates
attach_late_loads

# timing repair at both corners
estimate_parasitics -placement
read_constraints_on_wires
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_OPTIONS)
repair_hold_on_fast_rules -placement

# the hold buffers and the slew repair that follows can cost setup, so setup is repaired once more
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}$::env(REPAIR_SETUP_OPTIONS)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
read_constraints_on_wires
report_clock_latencies {core_clk ctl_clk}
stage_reports 4_cts

write_def $::env(FLOW_DIR)/4_cts.def
write_db $::env(FLOW_DIR)/4_cts.odb
