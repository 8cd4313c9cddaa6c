suppress_message STA 1647
suppress_message STA 1654
foreach lib $::env(LIBS) { read_liberty $lib }
set side $::env(SIDE)
# freed: flat, with each engine's tied pins (FREE_PINS) left unconnected, as the
# views are written
set flat [expr {$side in {flat freed}}]
set out [open $::env(OUT) w]
puts $out [join [list session $side $::env(MODE) $::env(CORNER)] \t]

# views: each engine is one cell of its Liberty model; flat: its routed netlist and SPEF
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
if {![link_design -no_black_boxes $::env(TOP)]} {
    error "views_match: $::env(TOP) has cells in no Liberty file"
}
set blocks [lsort [lmap cell [get_cells -filter "ref_name == $::env(BLOCK)" *] { get_full_name $cell }]]
if {![llength $blocks]} { error "views_match: $::env(TOP) has no instance of $::env(BLOCK)" }
read_spef $::env(TOP_SPEF)
if {$flat} {
    foreach block $blocks { read_spef -path $block $::env(BLOCK_SPEF) }
}
if {$side eq "freed"} {
    foreach block $blocks {
        foreach name $::env(FREE_PINS) {
            set pin [get_pins $block/$name]
            disconnect_pin [get_nets -of_objects $pin] $pin
        }
    }
}

# As in flat timing, the engines' inputs are cut while the SDC is read, so that
# the port budgets count from the top's own registers in both sessions.
set cut {}
if {$flat} {
    foreach block $blocks {
        foreach pin [get_pins -quiet $block/* -filter "direction == input"] {
            lappend cut {*}[get_pins -quiet -of_objects [[$pin term] net] -filter "direction == input"]
        }
    }
    set_disable_timing $cut
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[llength $cut]} { unset_disable_timing $cut }
set_propagated_clock [all_clocks]

proc worst {args} {
    set best {}
    if {[catch { set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] }]} { return {} }
    foreach end $ends {
        if {[$end is_unconstrained]} continue
        set slack [get_property $end slack]
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $best
}

# Worst path through each engine pin but the clock. A model's input pin is an
# endpoint of its own, so the views take its paths with -to.
foreach block $blocks {
    foreach pin [get_pins $block/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {$port eq "clk"} continue
        set direction [get_property $pin direction]
        foreach {check delay} {setup max hold min} {
            if {$side eq "views" && $direction eq "input"} {
                set found [worst -to $pin -path_delay $delay]
            } else {
                set found [worst -through $pin -path_delay $delay]
            }
            if {![llength $found]} {
                puts $out [join [list untimed $block $port $direction $check] \t]
                continue
            }
            puts $out [join [list pin $block $port $direction $check [format %.4f [lindex $found 0]] {*}[lrange $found 1 2]] \t]
        }
    }
}
puts $out end
close $out
