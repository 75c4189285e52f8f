# ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# slew limits
# the kit's Liberty gives the SRAM address and mask pins 0.04 ns, which no cell meets at the slow corner, so a
# register stands at each of them. OpenSTA takes a slew limit on the design, ports and clocks only. The SRAM inputs
# keep their own limits (0.20 ns, 0.27 ns at the clock pins), which the flow's macro views and the SRAM pin slew
# check hold. Data nets elsewhere take 1.0 ns, a third below 1.5 ns, the end of the cells' delay tables, so that
# derating and coupling at the slow corner stay inside the tables. Clock nets take 0.5 ns.
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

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
# A scan input is timed against the clock of its chain's first register, which samples it. Where the chain begins
# in the control domain this keeps the 0.3 ns window between the clocks off a path that carries no data in
# functional mode. Before the chains are stitched it takes the sample stream's clock.
proc sampling_clock {port default} {
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} {
        return $default
    }
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
    for {set step 0} {$step < 16 && [llength $pins]} {incr step} {
        set next {}
        foreach pin $pins {
            set cell [get_cells -of_objects $pin]
            foreach cell_pin [get_pins -of_objects $cell] {
                if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
                    set clocks [get_property $cell_pin clocks]
                    return [expr {[llength $clocks] == 1 ? [get_property $clocks full_name] : $default}]
                }
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set net [get_nets -quiet -of_objects $output]
                if {[llength $net] && $net ne "NULL"} {
                    lappend next {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
                }
            }
        }
        set pins $next
    }
    return $default
}
foreach port [get_ports scan_in*] {
    set outside [at_mean_arrival [sampling_clock $port $stream_clock]]
    set_input_delay {*}$outside -max 8.0 $port
    set_input_delay {*}$outside -min 0.0 $port
}
set outside [at_mean_arrival $stream_clock]
set_output_delay {*}$outside -max 8.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
