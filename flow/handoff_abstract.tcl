set_thread_count $::env(THREADS)
read_db $::env(HANDOFF_DB)

# The block leaves the chip no track on any of its layers, so each layer in use is blocked over the whole outline
# and only the pins are drawn.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)

# netlist of the database
write_verilog $::env(HANDOFF_NETLIST_OUT)
