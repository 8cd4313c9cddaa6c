namespace eval clinker::resize {}

# drive strength from a cell name (sg13g2_inv_8: 8), none for cells without one
proc clinker::resize::strength {master} {
    if {[regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> base size]} { return [list $base $size] }
    return {}
}

proc clinker::resize::masters {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict set found [$inst getName] [[$inst getMaster] getName]
    }
    return $found
}

# drivers of the nets that break a slew, capacitance or fanout limit
proc clinker::resize::limit_drivers {} {
    set drivers {}
    foreach line [split [report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3] \n] {
        if {![string match *VIOLATED* $line]} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return $drivers
}

# the design repair on global routes sizes every driver to its target slew, and so
# takes back what the timing repair sized up on paths that met: only the drivers of
# nets that still break a limit keep a smaller size
proc clinker::resize::keep_sizes {command} {
    set before [masters]
    uplevel 1 $command
    set limited [limit_drivers]
    set block [ord::get_db_block]
    set kept 0
    set left 0
    dict for {name master} [masters] {
        if {![dict exists $before $name]} continue
        set old [dict get $before $name]
        if {$old eq $master} continue
        lassign [strength $old] old_base old_size
        lassign [strength $master] new_base new_size
        if {$old_base eq "" || $old_base ne $new_base || $new_size >= $old_size} continue
        if {[dict exists $limited $name]} {
            incr left
            continue
        }
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $old]
        incr kept
    }
    puts "resize: $kept cells sized down by the design repair kept their size, $left drivers of nets over a limit left smaller"
    set limited [limit_drivers]
    puts "resize: [dict size $limited] drivers of nets over a slew, capacitance or fanout limit after the repair"
}
