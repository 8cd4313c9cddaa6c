# The driving cells name the slow library, and some timers count the clock
# port's driver into every arc of a model: the views are written without them.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# The user's chip gives its own source latency.
set_clock_latency -source 0 [all_clocks]
