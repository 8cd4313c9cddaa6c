# repair after the tree and on global routes changes the cells of failing
# paths alone (-few_cells); by default it sized all cells together, and in
# run C2 it upsized 3,461 cells on paths that met. It moves no cells either
# (-skip_cell_moves): its moves off sagging supply rails took cells of paths
# that met up to 46 um from where placement had timed them.
if {[info commands ::repair_timing_helper_all] eq ""} {
    rename ::repair_timing_helper ::repair_timing_helper_all
    proc ::repair_timing_helper {args} { ::repair_timing_helper_all {*}$args -few_cells -skip_cell_moves }
}
