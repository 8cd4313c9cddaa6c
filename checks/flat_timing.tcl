foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
if {![link_design -no_black_boxes $::env(TOP)]} {
    error "flat_timing: $::env(TOP) has cells in no Liberty file"
}

set out [open $::env(OUT) w]
puts $out [join [list session $::env(MODE) $::env(CORNER) $::env(TOP)] \t]

# parasitics: the top's, then the block's once for each of its instances
set blocks [lsort [lmap cell [get_cells -filter "ref_name == $::env(BLOCK)" *] { get_full_name $cell }]]
if {![llength $blocks]} { error "flat_timing: $::env(TOP) has no instance of $::env(BLOCK)" }
puts $out [join [list instances $::env(BLOCK) {*}$blocks] \t]

# The reader skips pins and nodes that the netlist lacks (STA-1647, STA-1654): the
# antenna diodes and fill of the layout, and coupling nodes of the extraction. A
# load that it skips leaves its driver partly annotated, which is judged below.
# Any other warning is a fault of the file.
proc read_parasitics {out file path} {
    set args [expr {$path eq "" ? {} : [list -path $path]}]
    # on an error, read again without capture so that the log shows the reason
    if {[catch { with_output_to_variable text { read_spef {*}$args $file } }]} { read_spef {*}$args $file }
    puts -nonewline $text
    set skipped 0
    set faults {}
    foreach line [split $text \n] {
        if {![regexp {\[WARNING (\S+)\]} $line -> id]} continue
        if {$id in {STA-1647 STA-1654}} {
            incr skipped
        } else {
            lappend faults $line
        }
    }
    puts $out [join [list spef [expr {$path eq "" ? "top" : $path}] $file $skipped [llength $faults] {*}[lrange $faults 0 2]] \t]
}
read_parasitics $out $::env(TOP_SPEF) ""
foreach block $blocks { read_parasitics $out $::env(BLOCK_SPEF) $block }

# drivers without parasitics, by whether their net has a load
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set loaded {}
set unloaded 0
set partial 0
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count part]} {
        set section [expr {$part eq "" ? "none" : "partial"}]
        if {$part ne ""} { set partial $count }
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "none"} continue
    set pin [sta::find_pin $name]
    set net [expr {$pin eq "NULL" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
puts $out [join [list annotation [llength $loaded] $unloaded $partial {*}[lrange $loaded 0 9]] \t]

# The top's port budgets count from the mean clock arrival at its own registers,
# as sign-off measures it with each block as one cell. The blocks' inputs are cut
# inside them while the SDC is read, so that the mean and its reference register
# leave their registers out, and joined again after.
set block_inputs {}
foreach block $blocks {
    foreach pin [get_pins -quiet $block/* -filter "direction == input"] {
        lappend block_inputs {*}[get_pins -quiet -of_objects [[$pin term] net] -filter "direction == input"]
    }
}
set_disable_timing $block_inputs

# the tree is built: the SDC drops its ideal latencies, and clocks are propagated
set ::clock_tree_built 1
if {[catch { with_output_to_variable text { read_sdc $::env(SDC) } }]} { read_sdc $::env(SDC) }
puts -nonewline $text
foreach clock [all_clocks] {
    set words [at_mean_arrival $clock]
    set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words end]] : "-"}]
    puts $out [join [list reference [get_name $clock] $reference [llength $block_inputs]] \t]
}
unset_disable_timing $block_inputs
# the first timing update, within the SDC, tells of loads that the parasitics leave
# out (STA-3192): the annotation above counts their drivers
set warnings [lsearch -all -inline -not -glob [lsearch -all -inline -glob [split $text \n] {*WARNING*}] {*STA-3192*}]
puts $out [join [list constraints $::env(SDC) [llength $warnings] {*}[lrange $warnings 0 2]] \t]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# worst paths, one per endpoint
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $::env(PATHS) -endpoint_path_count 1]
    set rank 0
    foreach path [lrange $paths 0 [expr {$::env(PATHS) - 1}]] {
        puts $out [join [list $check [incr rank] [format %.4f [get_property $path slack]] \
                             [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
}

# the worst path through each block's pins named in THROUGH, at each instance
foreach block $blocks {
    foreach name [expr {[info exists ::env(THROUGH)] ? $::env(THROUGH) : {}}] {
        set pin [get_pins -quiet $block/$name]
        foreach {check delay} {setup max hold min} {
            set path [expr {$pin eq "" ? "" : [lindex [find_timing_paths -through $pin -path_delay $delay -sort_by_slack \
                                                           -group_path_count 1 -endpoint_path_count 1] 0]}]
            if {$path eq ""} {
                puts $out [join [list through $check $block/$name none] \t]
                continue
            }
            puts $out [join [list through $check $block/$name [format %.4f [get_property $path slack]] \
                                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
        }
    }
}

# latest rising arrival at every register of the clock, macros and clock gates aside
set clock [get_clocks $::env(SPREAD_CLOCK)]
set arrivals {}
set missing {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    if {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $output }]} continue
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e3} {
        lappend missing $name
        continue
    }
    set level [lindex [split $name /] 0]
    if {$level ni $blocks} { set level top }
    dict lappend arrivals $level [list $late $name]
}
foreach level [concat top $blocks] {
    if {![dict exists $arrivals $level]} {
        puts $out [join [list registers $level 0] \t]
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $level]]
    puts $out [join [list registers $level [llength $sorted] {*}[lindex $sorted 0] {*}[lindex $sorted end]] \t]
}
puts $out [join [list no_arrival [llength $missing] {*}[lrange $missing 0 9]] \t]

puts $out end
close $out
