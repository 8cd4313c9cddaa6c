# SRAM clock-to-DOUT takes 6.4 to 6.9 ns of the 7.8 ns period, so each DOUT
# register is held within 50 um of its pin, which the wirelength-driven placer
# does not promise

namespace eval clinker::place {
    variable held {}
}

proc clinker::place::hold_sram_registers {} {
    variable held
    set block [ord::get_db_block]
    set gap [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set rows [expr {[info exists ::env(SRAM_REG_ROWS)] && $::env(SRAM_REG_ROWS) ne "" ? $::env(SRAM_REG_ROWS) : 2}]
    set held {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set mb [$inst getBBox]
        set i 0
        foreach it [$inst getITerms] {
            if {![string match {*DOUT*} [[$it getMTerm] getName]]} continue
            set net [$it getNet]
            if {$net eq "NULL"} continue
            set loads {}
            foreach l [$net getITerms] {
                if {[$l getInst] ne $inst && [$l isInputSignal]} { lappend loads $l }
            }
            if {[llength $loads] != 1} continue
            set flop [[lindex $loads 0] getInst]
            if {![string match {sg13g2_*df*} [[$flop getMaster] getName]]} continue
            set pb [$it getBBox]
            set w [[$flop getMaster] getWidth]
            set h [[$flop getMaster] getHeight]
            # two rows, alternately, to leave the legalizer little to do (more
            # where SRAM_REG_ROWS asks for them)
            set row [expr {$i % $rows}]
            if {[$pb yMin] - [$mb yMin] < [$mb yMax] - [$pb yMax]} {
                set y [expr {[$mb yMin] - $gap - ($row + 1) * $h}]
            } else {
                set y [expr {[$mb yMax] + $gap + $row * $h}]
            }
            $flop setLocation [expr {([$pb xMin] + [$pb xMax]) / 2 - $w / 2}] $y
            $flop setPlacementStatus FIRM
            lappend held $flop
            incr i
        }
    }
    puts "place: [llength $held] SRAM DOUT registers held next to their pins"
}

# Registers whose D comes from an input port of the given patterns through at
# most four cells are held beside the port's pin, in the rows under the edge:
# a store between the pins and its own data inputs would otherwise put the
# port's whole budget into a wire round it.
proc clinker::place::hold_port_registers {patterns} {
    variable held
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set core [$block getCoreArea]
    # below the boundary buffers' rows where the pins have them, else below the first
    set skip 1
    if {[info exists ::clinker::boundary::rows]} { set skip [expr {max(1, $::clinker::boundary::rows)}] }
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} continue
        set box [[lindex $pins 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set nets [list [$bterm getNet]]
        set seen {}
        for {set depth 0} {$depth < 5 && [llength $nets]} {incr depth} {
            set next {}
            foreach net $nets {
                if {$net eq "NULL"} continue
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[dict exists $seen [$inst getName]]} continue
                    dict set seen [$inst getName] 1
                    set master [[$inst getMaster] getName]
                    if {[string match {sg13g2_*df*} $master]} {
                        if {[[$iterm getMTerm] getName] ne "D" || [$inst getPlacementStatus] eq "FIRM"} continue
                        set row [expr {$count % 4}]
                        set y [expr {[$core yMax] - ($row + 1 + $skip) * $row_height}]
                        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
                        $inst setPlacementStatus FIRM
                        lappend held $inst
                        incr count
                    } elseif {![[$inst getMaster] isBlock]} {
                        foreach out [$inst getITerms] {
                            if {[$out isOutputSignal]} { lappend next [$out getNet] }
                        }
                    }
                }
            }
            set nets $next
        }
    }
    puts "place: $count registers held under the pins of [join $patterns { }]"
}

proc clinker::place::release_sram_registers {} {
    variable held
    foreach flop $held { $flop setPlacementStatus PLACED }
    puts "place: [llength $held] held registers released to legalization"
    set held {}
}

# The built tree's loss for the placement's own timing. A register's capture edge
# comes early by the 5% derates on the unshared clock branches of its worst path:
# per side base + step * log2(distance / span), at most cap, between registers
# under one clock gate, root across gates, and from an SRAM's clock pin, whose
# branch shares only the port, the macro's branch and the registers' insertion
# (CLOCK_UNSHARED, fitted on a built tree by make clock-tree). The estimate goes
# in as ideal latency, and the correlation check reads the same file.
proc clinker::place::clock_estimate {clock file} {
    lassign $::env(CLOCK_UNSHARED) base step span cap root insertion
    set ports [expr {[info exists ::env(PLACE_PORT_ESTIMATE)] && $::env(PLACE_PORT_ESTIMATE) eq "1"}]
    set derate 0.05
    set lead $::env(SRAM_LEAD)
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set out [open $file w]
    set count 0
    set done {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path is_path_delay] || [$path check_role] ne "setup"} continue
        if {[get_name [get_property $path endpoint_clock]] ne $clock} continue
        set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$end_cell eq ""} continue
        set end [sta::sta_to_db_inst $end_cell]
        if {$end eq "NULL" || ![string match sg13g2_*df* [[$end getMaster] getName]]} continue
        # the register's worst end sets its estimate
        if {[dict exists $done [$end getName]]} continue
        set start_pin [get_property $path startpoint]
        if {[get_cells -quiet -of_objects $start_pin] eq ""} {
            # An input counted from the mean arrival comes with the reference
            # register's late clock, which shares only the root with the end's.
            if {!$ports} continue
            set unshared [expr {2 * $root}]
        } else {
            set start [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
            if {$start eq "NULL"} continue
            if {[[$start getMaster] isBlock]} {
                set unshared [expr {2 * $insertion - $lead}]
            } elseif {[string match sg13g2_*df* [[$start getMaster] getName]]} {
                if {[clock_gate $start] ne [clock_gate $end]} {
                    set unshared [expr {2 * $root}]
                } else {
                    lassign [$start getLocation] x0 y0
                    lassign [$end getLocation] x1 y1
                    set distance [expr {max((abs($x1 - $x0) + abs($y1 - $y0)) / double($unit), $span)}]
                    set unshared [expr {2 * min($cap, $base + $step * log($distance / $span) / log(2))}]
                }
            } else continue
        }
        dict set done [$end getName] 1
        set loss [expr {$derate * $unshared}]
        puts $out [format "set_clock_latency -min %.3f \[sta::find_pin {%s/CLK}\]" [expr {-$loss}] [$end getName]]
        incr count
    }
    close $out
    source $file
    puts "place: clock estimate on $count registers of $clock written to [file tail $file]"
}

# the clock gate ahead of a register, or none
proc clinker::place::clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        if {[$cell findITerm GATE] ne "NULL"} { return [$cell getName] }
        set input [$cell findITerm A]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}
