# The port budgets follow the mean clock arrival, which the constraints take from the parasitics loaded when they
# are read, so they are read again once a stage's wires are estimated or extracted.
proc read_constraints_on_wires {} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# timing and limits of a stage, in the log and in reports/STAGE_*.rpt
proc stage_reports {stage} {
  set reports $::env(FLOW_DIR)/reports
  file mkdir $reports
  report_design_area
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner {slow fast} {
    report_check_types -scenes $corner -max_delay -min_delay -recovery -removal -clock_gating_setup \
      -clock_gating_hold -digits 3 > $reports/${stage}_checks_$corner.rpt
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 \
    > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew -digits 3 > $reports/${stage}_skew.rpt
}

# parasitics of the routed wires, each corner by its own extraction rules
proc extract_corners {stage} {
  foreach corner {slow fast} {
    set rules $::env(RC_RULES_[string toupper $corner])
    extract_parasitics -ext_model_file $rules
    write_spef $::env(FLOW_DIR)/${stage}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_DIR)/${stage}_$corner.spef
  }
}
