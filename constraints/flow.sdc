source [file join [file dirname [info script]] clocks.sdc]

# test controls
# scan_en and test_mode stay free here, so that shift paths and the reset bypass get repaired. The test clock mux
# alone is held on ctl_clk, because with its select free core_clk would also clock the AXI4-Lite registers and
# time their ports against the wrong clock. Shift timing is judged in its own mode.
set_case_analysis 0 [get_pins u_ctl_clock.u_mux/S]

set stream_clock core_clk
set control_clock ctl_clk
source [file join [file dirname [info script]] common.sdc]
