# setup slack of every endpoint at slow, without the stage margin
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)

# extracted parasitics, else wires estimated from the placement
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(RC)
    estimate_parasitics -placement
}

set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    puts $out "[get_full_name [$path endpoint]]\t[$path path_group_name]\t[sta::time_sta_ui [$path slack]]"
}
close $out
