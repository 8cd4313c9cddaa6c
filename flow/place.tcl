# SRAM clock-to-DOUT takes 6.4 to 6.9 ns of the 7.8 ns period, so each DOUT
# register is held within 50 um of its pin, which the wirelength-driven placer
# does not promise

namespace eval clinker::place {
    variable held {}
}

# Each SRAM DOUT pin that drives one register alone: {macro pin register ...},
# macro by macro, pins in their order.
proc clinker::place::sram_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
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
            lappend found $inst $it $flop
        }
    }
    return $found
}

proc clinker::place::hold_sram_registers {} {
    variable held
    set block [ord::get_db_block]
    set gap [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
    set rows [expr {[info exists ::env(SRAM_REG_ROWS)] && $::env(SRAM_REG_ROWS) ne "" ? $::env(SRAM_REG_ROWS) : 2}]
    set held {}
    set last ""
    foreach {inst it flop} [sram_registers] {
        if {$inst ne $last} {
            set mb [$inst getBBox]
            set i 0
            set last $inst
        }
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
    puts "place: [llength $held] SRAM DOUT registers held next to their pins"
}

# Once legalized, the DOUT registers keep their places through the repairs that
# follow (SRAM_REG_FIXED): the timing repair after placement may still size them,
# but its legalization moves the cells round them. Released, one of them went
# 72 um along its row there, to 95 um from its pin (run E26).
proc clinker::place::fix_sram_registers {} {
    set count 0
    foreach {inst it flop} [sram_registers] {
        $flop setPlacementStatus FIRM
        incr count
    }
    puts "place: $count SRAM DOUT registers fixed in their legal places"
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

# At a parent of hardened blocks, the cells that serve the blocks' pins stand at
# those pins while the placer runs (BOUNDARY_BLOCKS): a register that drives block
# inputs, and at most as many other pins, goes to the mean place of those inputs'
# buffers (the dispatcher's table entries midway between the two engines' pins),
# and a gate that drives an input of a block, and at most as many other pins, from
# an output of the same block through at most one other gate (an acknowledge from
# the request) goes with that gate to the mean place of the two pins' buffers. Where the placer was free, each engine's acknowledge gate stood by the
# output store, 1.7 mm from one engine's pins, and the dispatcher's registers
# stood in one cluster that the nets to both engines left 2.1 times their span
# long (runs T10 to T12). The cells are released to legalization after the global
# placement, as the DOUT registers are.
proc clinker::place::block_buffer_pin {inst} {
    # the block pin on the other side of a boundary buffer, or ""
    if {![string match block_buf_* [$inst getName]]} { return "" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match block_stub_* [$net getName]]} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                return [list [[$other getInst] getName] [[$other getMTerm] getName] [expr {[$iterm isInputSignal] ? "out" : "in"}]]
            }
        }
    }
    return ""
}

# The block outputs' buffers that reach a gate's inputs through fewer than depth
# other gates: {{buffer path} ...}, path the gates between.
proc clinker::place::from_block_outputs {inst buffers depth} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell [$driver getInst]
        set name [$cell getName]
        if {[dict exists $buffers $name]} {
            if {[lindex [dict get $buffers $name] 2] eq "out"} { lappend found [list [dict get $buffers $name] {}] }
            continue
        }
        if {$depth <= 1 || [[$cell getMaster] isBlock] || [string match {sg13g2_*df*} [[$cell getMaster] getName]]} continue
        if {[$cell getPlacementStatus] in {FIRM LOCKED}} continue
        foreach item [from_block_outputs $cell $buffers [expr {$depth - 1}]] {
            lassign $item buffer path
            lappend found [list $buffer [linsert $path 0 $cell]]
        }
    }
    return $found
}

# Copies of a chain of gates (each driving the next), the last one's copy driving
# only the given buffer's input; returns the copies.
proc clinker::place::copy_chain {chain buffer} {
    set block [ord::get_db_block]
    set copies {}
    set previous ""
    foreach cell $chain {
        set index 0
        while {[$block findInst block_copy_$index] ne "NULL"} { incr index }
        set copy [odb::dbInst_create $block [$cell getMaster] block_copy_$index]
        set out [odb::dbNet_create $block block_copy_net_$index]
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set pin [$copy findITerm [[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} {
                $pin connect $out
            } elseif {$previous ne "" && [$net getFirstOutput] ne "NULL" && [[$net getFirstOutput] getInst] eq [lindex $chain [expr {[llength $copies] - 1}]]} {
                $pin connect $previous
            } else {
                $pin connect $net
            }
        }
        set previous $out
        lappend copies $copy
    }
    set input [$buffer findITerm A]
    set held [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $previous
    $buffer setDoNotTouch $held
    global_connect
    return $copies
}

proc clinker::place::hold_block_pin_cells {} {
    variable held
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set row_h [$site getHeight]
    # the boundary buffers: each one's block, its pin's side and its place
    set buffers {}
    set top_row {}
    foreach inst [$block getInsts] {
        set pin [block_buffer_pin $inst]
        if {$pin eq ""} continue
        lassign [$inst getLocation] x y
        dict set buffers [$inst getName] [list {*}$pin $x $y $inst]
        set owner [lindex $pin 0]
        if {![dict exists $top_row $owner] || [dict get $top_row $owner] < $y} { dict set top_row $owner $y }
    }
    set places {}
    set copies 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED} || [[$inst getMaster] isBlock]} continue
        if {[string match block_copy_* [$inst getName]]} continue
        if {[dict exists $buffers [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        set outs {}
        set other 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $iterm || ![$load isInputSignal]} continue
                    set name [[$load getInst] getName]
                    if {[dict exists $buffers $name] && [lindex [dict get $buffers $name] 2] eq "in"} {
                        lappend outs [dict get $buffers $name]
                    } else {
                        incr other
                    }
                }
                if {[llength [$net getBTerms]]} { incr other }
            }
        }
        if {![llength $outs]} continue
        if {[string match {sg13g2_*df*} $master]} {
            if {$other > [llength $outs]} continue
            set pins $outs
            set cells [list $inst]
        } else {
            # a gate, with the gate before it, from a block's output to an input
            # of the same block; where the gates serve other pins too, copies of
            # them serve the block's input alone
            set pins {}
            set cells {}
            foreach found [from_block_outputs $inst $buffers 2] {
                lassign $found in path
                foreach out $outs {
                    if {[lindex $in 0] ne [lindex $out 0]} continue
                    set chain [concat $path [list $inst]]
                    if {$other} { set chain [copy_chain $chain [lindex $out 5]] }
                    lappend pins $in $out
                    lappend cells {*}$chain
                    incr copies [expr {$other ? [llength $chain] : 0}]
                }
            }
            if {![llength $pins]} continue
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 3 }]] / double([llength $pins]))}]
        set owners [lsort -unique [lmap pin $pins { lindex $pin 0 }]]
        set y [tcl::mathfunc::max {*}[lmap owner $owners { dict get $top_row $owner }]]
        foreach cell $cells { dict set places [$cell getName] [list $cell $x $y] }
    }
    # in the rows above the boundary buffers, in order along each row
    set count 0
    set taken {}
    foreach item [lsort -integer -index 1 [dict values $places]] {
        lassign $item inst x y
        set w [[$inst getMaster] getWidth]
        for {set row 1} {$row < 12} {incr row} {
            set ry [expr {$y + $row * $row_h}]
            if {![dict exists $taken $ry] || [dict get $taken $ry] <= $x - $w / 2} break
        }
        set cx [expr {max($x - $w / 2, [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : 0}])}]
        dict set taken $ry [expr {$cx + $w}]
        $inst setLocation $cx $ry
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr count
    }
    puts "place: $count cells held at the hardened blocks' pins that they serve, $copies of them copies of gates"
}
