source $::env(PNR_SETUP)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

# a tie cell abutting some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
