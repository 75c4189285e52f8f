# ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# slew limit
# the kit's Liberty gives the SRAM address and mask pins 0.04 ns, which no cell meets at the slow corner, so a
# register stands at each of them. OpenSTA takes a slew limit on the design, ports and clocks only. The SRAM inputs
# keep their own limits (0.20 ns, 0.27 ns at the clock pins), which the flow's macro views and the SRAM pin slew
# check hold. Elsewhere the design takes the library's own 1.5 ns, the end of its delay tables.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM macros have a typical view only, so they take 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# resets
# both reset ports are asynchronous. Each is sampled by a synchronizer of its own domain, or in test mode reaches
# the registers' resets through the bypass, so it is bounded to one core clock period and has no hold check.
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {core_rst_n ctl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctl_rst_n}]

# port budgets
source /opt/signoff/sdc.tcl

proc port_budget {clock budget patterns} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# sample stream
port_budget $stream_clock 4.4 samp_*

# spectrum stream
port_budget $stream_clock 5.0 spec_*

# AXI4-Lite
port_budget $control_clock 10.0 cfg_*

# scan chains
port_budget $stream_clock 8.0 {scan_in* scan_out*}
