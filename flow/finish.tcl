source flow/corners.tcl
read_db $::env(FLOW_DIR)/5_2_hold.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/stage_setup.tcl
source flow/stage_reports.tcl
source flow/clock_latency.tcl

# final views, written before the extraction drops the router's patches
write_def $::env(FLOW_DIR)/6_final.def
write_verilog $::env(FLOW_DIR)/6_final.v
write_db $::env(FLOW_DIR)/6_final.odb

# timing on extracted wires
extract_corners 6_final
read_constraints_on_wires
report_clock_latencies {core_clk ctl_clk}
stage_reports 6_final

# where the trees run
report_clock_reach core_clk slow
report_clock_reach ctl_clk slow
