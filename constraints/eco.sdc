source [file join [file dirname [info script]] flow.sdc]

# revision reserve
# The functional revisions are made on the routed base, so the reserve that the base kept at the accumulator adder
# is there to be spent: its bound is taken off, and those paths are timed against the full period again.
unset_path_exceptions -to [get_cells u_accumulator.acc_sum*]
