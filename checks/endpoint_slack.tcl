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
# the placement's estimate of the built tree, register by register
if {$::env(CLOCK_ESTIMATE) ne ""} { source $::env(CLOCK_ESTIMATE) }
set_operating_conditions -analysis_type on_chip_variation

# by the capturing clock, as the tools group them: recovery checks and bounded
# paths apart
set out [open $::env(OUT) w]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set role [$path check_role]
    if {[$path is_path_delay]} {
        set group path
    } elseif {$role eq "recovery"} {
        set group asynchronous
    } else {
        set group [get_name [get_property $path endpoint_clock]]
    }
    puts $out [join [list [get_full_name [get_property $path endpoint]] $group [sta::time_sta_ui [$path slack]] \
                         [get_full_name [get_property $path startpoint]]] \t]
}
close $out
