source $::env(PNR_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# a tie cell abutting some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# An estimate takes one rules file for both corners, so hold is repaired on the fast corner's rules, with which
# sign-off times hold, and the slow corner's are restored for setup.
proc repair_hold_on_fast_rules {estimate} {
  estimate_by_rules $::env(RC_RULES_FAST)
  estimate_parasitics $estimate
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  estimate_by_rules $::env(RC_RULES_SLOW)
  estimate_parasitics $estimate
}
