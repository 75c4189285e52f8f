# wire estimates follow the extraction rules of one corner: the slow corner's, with which sign-off times setup,
# unless a step names another
proc estimate_by_rules {rules} {
  set_extraction_rules_file $rules
}
estimate_by_rules $::env(RC_RULES_SLOW)

# Placement and repairs price the power of registers' clock pins by their clocks, and placement lines registers
# up for their clock, which shortens the clock tree's wires.
set_opt_config -area_per_power 1

# the fanout trees' nets keep to the layers that the flow names for them
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
