# wire estimates follow the extraction rules of the slow corner, with which sign-off times setup
set_extraction_rules_file $::env(RC_RULES_SLOW)

# the fanout trees' nets keep to the layers that the flow names for them
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
