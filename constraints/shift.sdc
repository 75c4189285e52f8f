create_clock -name scan_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.33 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test controls
# in test mode the test clock mux passes core_clk to the control domain, and the reset ports bypass their
# synchronizers
set_case_analysis 1 [get_ports test_mode]
# every scan flip-flop shifts, and every clock gate is held open through its test enable
set_case_analysis 1 [get_ports scan_en]

set stream_clock scan_clk
set control_clock scan_clk
source [file join [file dirname [info script]] common.sdc]
