source [file join [file dirname [info script]] clocks.sdc]

# test controls
# in functional mode the test clock mux passes ctl_clk and the synchronized resets reach the registers
set_case_analysis 0 [get_ports test_mode]
# scan flip-flops take their functional data and every clock gate follows its own enable
set_case_analysis 0 [get_ports scan_en]

set stream_clock core_clk
set control_clock ctl_clk
source [file join [file dirname [info script]] common.sdc]
