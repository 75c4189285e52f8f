source flow/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(FLOORPLAN_SETUP)

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
make_tracks

# macros
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]
foreach place $macro_places {
  lassign $place name x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  odb::dbBox_create [$block findInst $name] $halo $halo $halo $halo
}

# rows and taps
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $::env(MIN_ROW_WIDTH)

# channel mouths
foreach region $mouth_blockages {
  create_blockage -region $region -soft
}

# pins
set die_height [expr {[lindex $die_area 3] - [lindex $die_area 1]}]
place_pin -pin_name core_clk -layer $::env(PIN_LAYER) -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
foreach group {samp_* cfg_a* cfg_w* cfg_b* cfg_r* scan_in* spec_* scan_out*} {
  set_io_pin_constraint -group -order -pin_names [get_ports $group]
}
set_io_pin_constraint -pin_names [get_ports $::env(WEST_PINS)] -region left:*
set_io_pin_constraint -pin_names [get_ports $::env(EAST_PINS)] -region right:*
lassign $::env(PIN_SIDE_LAYERS) vertical horizontal
place_pins -hor_layers $horizontal -ver_layers $vertical -exclude top:* -exclude bottom:*

# power grid
add_global_connection -net $::env(POWER_NET) -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $::env(GROUND_NET) -pin_pattern {^(VGND|VNB|vssd1)$} -ground
set_voltage_domain -name CORE -power $::env(POWER_NET) -ground $::env(GROUND_NET)

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_STRAP_WIDTH) -pitch $::env(MET4_STRAP_PITCH) \
  -offset [expr {$::env(MET4_STRAP_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(MET5_STRAP_WIDTH) -pitch $::env(MET5_STRAP_PITCH) \
  -offset [expr {$::env(MET5_STRAP_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo [list $macro_halo] -voltage_domains CORE
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# scan flip-flops
source flow/scan_swap.tcl

# spare cells
source flow/spares.tcl
global_connect

write_def $::env(FLOW_DIR)/2_floorplan.def
write_db $::env(FLOW_DIR)/2_floorplan.odb
