define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IN_DB)

if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(RC)
    estimate_parasitics -placement
}

# the tree is built, so the SDC drops the ideal SRAM lead and clocks are propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set out [open $::env(OUT) w]

# the clock and late arrival of the pin's rising edge
proc late_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\((\S+) \^\) r \S+:(\S+)} $text -> clock late] && $late ne "---"} { return "$clock\t$late" }
    return "-\t"
}

foreach clock [all_clocks] {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set instance [$pin instance]
        if {[[[[ord::get_db_block] findInst [get_full_name $instance]] getMaster] isBlock]} continue
        if {1 in [lmap output [get_pins -of_objects $instance -filter "direction == output"] { sta::is_clock $output }]} continue
        foreach corner {slow fast} {
            puts $out "register\t$corner\t[get_full_name $pin]\t[late_arrival $pin $corner]"
        }
    }
}

foreach pin [get_pins -quiet {*.u_mem/A_CLK *.u_mem/B_CLK}] {
    foreach corner {slow fast} {
        puts $out "sram_clock\t$corner\t[get_full_name $pin]\t[late_arrival $pin $corner]"
    }
}

# hold on the functional inputs; the delay and BIST pins are tied
set inputs [get_pins -quiet {*.u_mem/A_ADDR* *.u_mem/A_DIN* *.u_mem/A_BM* *.u_mem/A_WEN *.u_mem/A_REN *.u_mem/A_MEN
                             *.u_mem/B_ADDR* *.u_mem/B_DIN* *.u_mem/B_BM* *.u_mem/B_WEN *.u_mem/B_REN *.u_mem/B_MEN}]
foreach corner {slow fast} {
    set slack [dict create]
    foreach path [find_timing_paths -path_delay min -scene $corner -to $inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set slack [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]
    }
    foreach pin $inputs {
        set name [get_full_name $pin]
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
        set cells [lsort -unique [lmap driver $drivers { get_name [get_lib_cells -of_objects [$driver instance]] }]]
        puts $out "sram_hold\t$corner\t$name\t[join $cells ,]\t[expr {[dict exists $slack $name] ? [dict get $slack $name] : ""}]"
    }
}

close $out
