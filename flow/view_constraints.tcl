# The driving cells name the slow library, and some timers count the clock
# port's driver into every arc of a model: the views are written without them.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# A port that the parent ties to another value at each instance is held at none,
# so that the views hold the paths of every instance.
if {[info exists ::env(VIEW_FREE_PORTS)]} {
    foreach port $::env(VIEW_FREE_PORTS) { unset_case_analysis [get_ports $port] }
}

# The user's chip gives its own source latency.
set_clock_latency -source 0 [all_clocks]
