proc measure {out ports} {
    foreach port $ports {
        set name [get_full_name $port]
        set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set worst {}
            foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
                if {[$end is_unconstrained]} continue
                set clock [expr {$direction eq "-from" ? [$end target_clk] : [$end startpoint_clock]}]
                set clock [expr {[$end is_path_delay] ? "path_delay" : [get_name $clock]}]
                set slack [sta::time_sta_ui [$end slack]]
                if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
                    dict set worst $clock [list $slack [sta::time_sta_ui [$end target_clk_time]]]
                }
            }
            # input: setup before and hold after the edge at the clock pin; output: latest and earliest arrival
            set check [dict get {-from,max setup -from,min hold -to,max late -to,min early} $direction,$delay]
            if {![dict size $worst]} { puts $out [join [list $name - $check untimed -] \t] }
            dict for {clock found} $worst {
                lassign $found slack edge
                set time [dict get [list setup [expr {$edge - $slack}] hold [expr {-$slack}] \
                                         late [expr {$edge - $slack}] early $slack] $check]
                puts $out [join [list $name $clock $check [format %.4f $slack] [format %.4f $time]] \t]
            }
        }
    }
}

foreach lib $::env(LIBS) { read_liberty $lib }

# A design of levels is linked from its netlists, and each block's parasitics are
# read at every instance of it once the constraints are in.
set levels [expr {[info exists ::env(NETLISTS)] && $::env(NETLISTS) ne ""}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "clinker_tic"}]

if {$::env(SIDE) eq "flat"} {
    if {$levels} {
        # pins and nodes of the layout that the netlists lack (antenna diodes, fill,
        # coupling nodes) are skipped by the reader
        suppress_message STA 1647
        suppress_message STA 1654
        foreach netlist $::env(NETLISTS) { read_verilog $netlist }
        if {![link_design -no_black_boxes $top]} { error "liberty match: $top has cells in no Liberty file" }
    } else {
        read_db $::env(IN_DB)
    }

    # Port delays are taken as 0 at the clock pins, with no reference pin, and
    # uncertainty is left out, so that both sides give the model's own arcs. The
    # clocks, derates and loads are recorded for the wrapper.
    set port_clock {}
    set recorded {}
    foreach command {set_input_delay set_output_delay} {
        rename $command sdc_$command
        proc $command {args} [string map [list @ $command] {
            set clock {}
            set sides {}
            for {set i 0} {$i < [llength $args] - 1} {incr i} {
                switch -- [lindex $args $i] {
                    -clock { set clock [lindex $args [incr i]] }
                    -reference_pin { incr i }
                    -max - -min { lappend sides [lindex $args $i] }
                    default {
                        if {![string is double [lindex $args $i]]} { error "liberty match: no rule for [lindex $args $i]" }
                    }
                }
            }
            set ports [lindex $args end]
            foreach port [get_ports $ports] { dict set ::port_clock [get_full_name $port] $clock }
            foreach side [expr {[llength $sides] ? $sides : {-max -min}}] {
                sdc_@ -clock $clock $side 0.0 $ports
            }
        }]
    }
    rename create_clock sdc_create_clock
    proc create_clock {args} { lappend ::recorded [concat create_clock $args]; sdc_create_clock {*}$args }
    # The model's delay arcs are nominal and its checks derated, so the wrapper
    # takes the block's derates.
    rename set_timing_derate sdc_set_timing_derate
    proc set_timing_derate {args} { lappend ::recorded [concat set_timing_derate $args]; sdc_set_timing_derate {*}$args }
    # Exceptions from or to ports apply to the model's ports alike: a path that
    # the mode leaves untimed is left untimed on both sides.
    rename set_false_path sdc_set_false_path
    proc set_false_path {args} {
        set words {}
        set ports 1
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-from -to -through}} {
                set objects [lindex $args [incr i]]
                set found {}
                foreach object $objects {
                    if {[catch {sta::object_type $object} type] || $type ne "Port"} { set ports 0; continue }
                    lappend found $object
                }
                if {![llength $found]} { set ports 0 }
                lappend words $word "\[get_ports [list [lmap port $found { get_full_name $port }]]\]"
            } else {
                lappend words $word
            }
        }
        if {$ports} { lappend ::recorded [list set_false_path [join [concat set_false_path $words] " "]] }
        sdc_set_false_path {*}$args
    }
    rename set_clock_uncertainty sdc_set_clock_uncertainty
    proc set_clock_uncertainty {args} {}
    rename set_load sdc_set_load
    proc set_load {args} {
        lappend ::recorded [list set_load [lindex $args 0] [lmap port [get_ports [lindex $args end]] { get_full_name $port }]]
        sdc_set_load {*}$args
    }

    source $::env(CLINKER_FLOW)/view_constraints.tcl

    foreach command {set_input_delay set_output_delay create_clock set_timing_derate set_clock_uncertainty set_load set_false_path} {
        rename $command {}
        rename sdc_$command $command
    }
    read_spef $::env(SPEF)
    if {$levels} {
        set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
        if {![llength $blocks]} { error "liberty match: $top has no instance of $::env(BLOCK)" }
        foreach block $blocks { read_spef -path [get_full_name $block] $::env(BLOCK_SPEF) }
    }

    # constraints of the wrapper: the same clocks, delays and loads on its ports
    set out [open $::env(CONSTRAINTS) w]
    foreach line $recorded {
        if {[lindex $line 0] eq "create_clock"} {
            set source [get_full_name [lindex $line end]]
            puts $out "[lrange $line 0 end-1] \[get_ports [list $source]\]"
        } elseif {[lindex $line 0] eq "set_timing_derate"} {
            puts $out $line
        } elseif {[lindex $line 0] eq "set_false_path"} {
            puts $out [lindex $line 1]
        } else {
            puts $out "set_load [lindex $line 1] \[get_ports [list [lindex $line 2]]\]"
        }
    }
    dict for {port clock} $port_clock {
        set command [expr {[get_property [get_ports $port] direction] eq "input" ? "set_input_delay" : "set_output_delay"}]
        puts $out "$command 0.0 -clock $clock \[get_ports [list $port]\]"
    }
    close $out
} else {
    read_verilog $::env(WRAPPER)
    link_design ${top}_wrapper
    source $::env(CONSTRAINTS)
    # the model's clock-tree arcs count only on a propagated clock
    set_propagated_clock [all_clocks]
}

set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set ports [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
               [lmap port [concat [all_inputs] [all_outputs]] { if {[get_full_name $port] in $clock_ports} continue; set port }]]
set out [open $::env(OUT) w]
if {[catch {measure $out $ports} error]} { puts $::errorInfo; exit 1 }
close $out
