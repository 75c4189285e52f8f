source [file join [file dirname [info script]] clocks.sdc]

# test controls
# scan_en and test_mode stay free here, so that shift paths and the reset bypass get repaired. The test clock mux
# alone is held on ctl_clk, because with its select free core_clk would also clock the AXI4-Lite registers and
# time their ports against the wrong clock. Shift timing is judged in its own mode.
set_case_analysis 0 [get_pins u_ctl_clock.u_mux/S]

set stream_clock core_clk
set control_clock ctl_clk
source [file join [file dirname [info script]] common.sdc]

# scan_en and test_mode are static in both sign-off modes. Here they are timed as core_clk inputs over a whole
# cycle, so that their endpoints are constrained and the flow sizes their buffer trees. With the sample stream's
# 4.4 ns the repair had deepened the scan enable's tree to 27 levels.
set_input_delay {*}[at_mean_arrival $stream_clock] -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival $stream_clock] -min 0.0 [get_ports {scan_en test_mode}]

# revision reserve
# The second stepping adds saturation after the spectral accumulator's adder (about 2.1 ns), so the layout keeps
# 2.5 ns of setup slack there: every path into the adder's register is bounded 2.5 ns below the period. The sign-off
# constraints do not carry this bound; a script checks the reserve on the routed layout.
set_max_delay [expr {11.111 - 2.5}] -to [get_cells u_accumulator.acc_sum*]
