source flow/load.tcl
read_db $::env(FLOW_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)

# wires are estimated with the slow corner's extraction rules, as in every later stage, so that placement and its
# repairs see the loads and slews that the clock-tree stage's repair will see
source $::env(PNR_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# room for the revisions
set roomy [get_cells -quiet $::env(ROOM_CELLS)]
if {[llength $roomy] == 0} {
  error "no cells match ROOM_CELLS ($::env(ROOM_CELLS))"
}
set_placement_padding -instances $roomy -left $::env(ROOM_PADDING) -right $::env(ROOM_PADDING)
puts "placement: [llength $roomy] cells padded by $::env(ROOM_PADDING) sites on each side"

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

source flow/scan_stitch.tcl

# the revision code keeps its own tie cell for each bit, whose wire a metal-only change moves from one output to
# the other
set revision_ties [get_cells -quiet $::env(REVISION_TIE_CELLS)]
if {[llength $revision_ties] != 4} {
  error "REVISION_TIE_CELLS ($::env(REVISION_TIE_CELLS)) names [llength $revision_ties] cells, not 4"
}
set_dont_touch $revision_ties

# every constant input gets a tie cell of its own beside it: the registers of unused SRAM address bits load a
# constant, and one tie cell across two macros gave their inputs a 1.3 ns edge at ss
repair_tie_fanout -separation 1

buffer_ports
estimate_parasitics -placement
repair_design

# setup repair on the placement, where cells can still move. Clocks are ideal here, so the repair aims past the skew,
# clock slew and common-path credit of the tree to come (PLACE_SETUP_MARGIN).
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) {*}$::env(PLACE_REPAIR_SETUP_OPTIONS)

# a tie cell abutting some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# lockup latches and repair buffers join the supply nets
global_connect

# reports
set reports $::env(FLOW_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
  > $reports/3_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

write_def $::env(FLOW_DIR)/3_place.def
write_db $::env(FLOW_DIR)/3_place.odb

# congestion estimate for the record; these routes are not saved
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
