# repair after the tree and on global routes changes the cells of failing
# paths alone (-few_cells); by default it sized all cells together, and in
# run C2 it upsized 3,461 cells on paths that met
if {[info commands ::repair_timing_helper_all] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_all
    proc ::repair_timing_helper {args} { ::repair_timing_helper_all {*}$args -few_cells }
}
