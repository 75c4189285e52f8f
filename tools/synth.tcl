set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# libraries
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# delay and clock cells stay out of the logic, and scan flip-flops come with the layout's scan swap. and2_0 breaks
# the kit's npc.2 rule beside some neighbours. Enable
# flip-flops are left out as well, so that each register at an SRAM pin becomes a sdfxtp, which drives the pin with
# 0.14 ns at the slow corner where every size of sedfxtp needs 0.18 ns or more.
set_dont_use {
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
    sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s* sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__edfx* sky130_fd_sc_hd__sedfx* sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__and2_0
}
set_thread_count $::env(THREADS)

# design
set list [open $::env(SYNTH_FILES)]
set files [split [string trim [read $list]] "\n"]
close $list
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$files

# registers pair by name with the RTL, as the sign-off rtl check needs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# the clock gates that the RTL places stay, also where their enable is constant
set_dont_touch [get_cells -hierarchical *.u_icg]
# so do the revision code's tie cells, one for each bit, whose wires a metal-only change moves
set_dont_touch [get_cells -hierarchical *.u_tie]

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -group_path_count 10 > $out/paths.txt
report_cell_usage > $out/cells.txt
report_check_types -violators > $out/electrical.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
