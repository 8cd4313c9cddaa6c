# laypnr's setup repair after the tree and on global routes, sourced by
# flow/hooks/pre_cts.tcl and flow/hooks/pre_global_route.tcl. Repair there changes
# the cells of failing paths alone (-few_cells). By default it
# sizes all cells together, whichever ends fail, and in run C2 it upsized 3,461
# cells on paths that met, which the placement could not foresee.
if {[info commands ::repair_timing_helper_all] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_all
    proc ::repair_timing_helper {args} { ::repair_timing_helper_all {*}$args -few_cells }
}
