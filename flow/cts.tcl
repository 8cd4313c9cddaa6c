namespace eval clinker::cts {
    variable detached {}
    variable delay {}
    variable count 0
}

proc clinker::cts::driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    error "cts: net [$net getName] has no driver"
}

proc clinker::cts::driver_net {driver} {
    set block [ord::get_db_block]
    if {[lindex $driver 0] eq "port"} { return [[$block findBTerm [lindex $driver 1]] getNet] }
    [[$block findInst [lindex $driver 1]] findITerm [lindex $driver 2]] getNet
}

proc clinker::cts::center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clinker::cts::driver_location {driver} {
    set block [ord::get_db_block]
    if {[lindex $driver 0] eq "port"} {
        lassign [center [[lindex [[$block findBTerm [lindex $driver 1]] getBPins] 0] getBBox]] x y
        # a port lies on the die's edge: step into the core
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin] + 20000), [$core xMax] - 20000)}]
        set y [expr {min(max($y, [$core yMin] + 20000), [$core yMax] - 20000)}]
        return [list $x $y]
    }
    center [[$block findInst [lindex $driver 1]] getBBox]
}

proc clinker::cts::loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# a cell of the SRAM clock branches: their buffers and delay cells, and the
# stores' own clock gate, whose only loads are those
proc clinker::cts::serves_srams {inst} {
    if {[string match sram_clk_* [$inst getName]]} { return 1 }
    if {[$inst findITerm GATE] eq "NULL"} { return 0 }
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} { return 0 }
    set sinks [loads $out]
    if {![llength $sinks]} { return 0 }
    foreach iterm $sinks {
        if {![string match sram_clk_* [[$iterm getInst] getName]]} { return 0 }
    }
    return 1
}

# the register clock gate beside the stores' gate (u_gate_mem beside u_gate)
proc clinker::cts::register_gate {gate} {
    set name [string map {u_gate_mem. u_gate.} [$gate getName]]
    set found [[ord::get_db_block] findInst $name]
    if {$name eq [$gate getName] || $found eq "NULL"} { error "cts: no register clock gate beside [$gate getName]" }
    return $found
}

# before the tree: the SRAM clock pins off their nets, so the tree balances registers alone
proc clinker::cts::detach_srams {} {
    variable detached
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [driver $net]]
            $iterm disconnect
        }
    }
    # a clock gate left with no load serves the stores alone: off the tree too
    variable gates {}
    foreach item $detached {
        set driver [lindex $item 2]
        if {[lindex $driver 0] ne "inst" || [dict exists $gates [lindex $driver 1]]} continue
        set gate [[ord::get_db_block] findInst [lindex $driver 1]]
        if {[llength [loads [[$gate findITerm GCLK] getNet]]]} {
            error "cts: [$gate getName] drives registers and SRAM clock pins; the stores need a gate of their own"
        }
        dict set gates [lindex $driver 1] [[$gate findITerm CLK] getNet]
        [$gate findITerm CLK] disconnect
    }
    puts "cts: [llength $detached] SRAM clock pins and [dict size $gates] clock gates detached from the register tree"
}

# register clock pins fed from net through buffers, inverters, delay cells and
# clock gates
proc clinker::cts::registers {net} {
    set found {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found "[$inst getName]/CLK"
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set out [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
                if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            } elseif {[$inst findITerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                set out [$inst findITerm GCLK]
                if {[$out getNet] ne "NULL"} { lappend todo [$out getNet] }
            }
        }
    }
    return $found
}

# latest rising arrival over the corners (the slow one), in ns
proc clinker::cts::arrival {pin} {
    set found [sta::find_pin $pin]
    if {[catch {get_property $found arrival_max_rise} value]} { error "cts: $pin ($found): $value" }
    if {![string is double -strict $value] || abs($value) > 1e3} { error "cts: $pin has no clock arrival ($value)" }
    return $value
}

proc clinker::cts::mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [arrival $pin]}] }
    expr {$sum / [llength $pins]}
}

# a new cell between net and the given loads; returns the cell
proc clinker::cts::insert {master net loads location} {
    variable count
    set block [ord::get_db_block]
    # names go on from those of an earlier session
    while {[$block findInst sram_clk_[incr count]] ne "NULL" || [$block findNet sram_clk_${count}_net] ne "NULL"} {}
    set name sram_clk_$count
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc clinker::cts::remove {inst} {
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    foreach iterm [loads $out] {
        $iterm disconnect
        $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# a place by the macro's pin edge, off the macro
proc clinker::cts::beside {inst pin} {
    set macro [[[ord::get_db_block] findInst $inst] getBBox]
    lassign [center [[[[ord::get_db_block] findInst $inst] findITerm $pin] getBBox]] x y
    if {$y - [$macro yMin] < [$macro yMax] - $y} {
        return [list $x [expr {[$macro yMin] - 8 * 3780}]]
    }
    list $x [expr {[$macro yMax] + 4 * 3780}]
}

# the largest delay cell, by the delays seen so far, that adds at most want (ns)
proc clinker::cts::pick {want} {
    variable delay
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
        if {![dict exists $delay $cell] || [dict get $delay $cell] <= $want} { return $cell }
    }
    return sg13g2_buf_2
}

proc clinker::cts::smaller {cell} {
    set order {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
    lindex $order [expr {[lsearch $order $cell] + 1}]
}

proc clinker::cts::learn {inst} {
    variable delay
    set name [$inst getName]
    dict set delay [[$inst getMaster] getName] [expr {[arrival $name/X] - [arrival $name/A]}]
}

# the clock port behind a net, through the tree's buffers, delay cells and gates
proc clinker::cts::port_of {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set drv [$net getFirstOutput]
        if {$drv eq "NULL"} break
        set in [[$drv getInst] findITerm A]
        if {$in eq "NULL"} { set in [[$drv getInst] findITerm CLK] }
        if {$in eq "NULL"} break
        set net [$in getNet]
    }
    error "cts: no clock port behind [$net getName]"
}

# The stores' own clock gate, moved to the clock's root.
proc clinker::cts::move_gate {gate port} {
    [$gate findITerm CLK] connect [$port getNet]
    $gate setLocation {*}[driver_location [list port [$port getName]]]
    $gate setPlacementStatus PLACED
    return $gate
}

# After the tree: each SRAM pin gets a buffer at the clock's port and one by the
# pin, so that its long branch is a net of two pins, which the estimates foretell
# as extraction does; a trunk shared by the pins was routed up to 0.14 ns slower
# than its global route foretold. Pins behind the stores' clock gate hang from
# that gate, moved to the port. trim then sets each lead.
proc clinker::cts::hang_srams {lead window} {
    variable detached
    set block [ord::get_db_block]
    set groups {}
    foreach item $detached {
        lassign $item inst pin driver
        dict lappend groups $driver [list $inst $pin]
    }
    dict for {driver members} $groups {
        variable gates
        if {[lindex $driver 0] eq "inst"} {
            set port [port_of [dict get $gates [lindex $driver 1]]]
            set gate [move_gate [$block findInst [lindex $driver 1]] $port]
            set source [[$gate findITerm GCLK] getNet]
        } else {
            set source [driver_net $driver]
            set port [port_of $source]
        }
        foreach member $members {
            lassign $member inst pin
            set iterm [[$block findInst $inst] findITerm $pin]
            set launch [insert sg13g2_buf_16 $source {} [driver_location [list port [$port getName]]]]
            set branch [[$launch findITerm X] getNet]
            $iterm connect $branch
            insert sg13g2_buf_4 $branch [list $iterm] [beside $inst $pin]
        }
    }
    global_connect
    trim $lead $window placement
}

# Each SRAM clock pin's branch, read from the layout: {pin {root buffer chain}},
# with root the net whose registers the pin leads, buffer the cell at the pin and
# chain its delay cells, nearest the pin last.
proc clinker::cts::branches {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set buffer ""
            set chain {}
            while 1 {
                set drv [$net getFirstOutput]
                if {$drv eq "NULL"} break
                set cell [$drv getInst]
                if {[serves_srams $cell] && [$cell findITerm GATE] ne "NULL"} {
                    set net [[register_gate $cell] findITerm GCLK]
                    set net [$net getNet]
                    break
                }
                if {![string match sram_clk_* [$cell getName]]} break
                set master [[$cell getMaster] getName]
                if {$buffer eq ""} {
                    set buffer $cell
                } elseif {[string match sg13g2_dly* $master] || $master ne "sg13g2_buf_16"} {
                    set chain [linsert $chain 0 $cell]
                }
                set net [[$cell findITerm A] getNet]
            }
            dict set found [$inst getName]/[[$iterm getMTerm] getName] [list $net $buffer $chain]
        }
    }
    return $found
}

# Sets each SRAM clock pin's lead over its registers to within window of lead, on
# wires estimated from the placement (mode placement) or from the global routes
# (global_routing), or extracted from the detailed routes (routed), where each
# round of edits is routed again. Delay cells before a pin's buffer trim its
# lead. Where the delay cells step past the window both ways, the pin's own
# buffer takes the last step by its size. Where a pin comes late even without
# delay cells, a delay cell between the port and the whole register tree
# lengthens that tree.
proc clinker::cts::trim {lead window mode} {
    set block [ord::get_db_block]
    dont_touch unset_dont_touch
    set tries {}
    set last_side {}
    set fine {}
    set undo {}
    set done {}
    set sizing {}
    for {set round 0} {$round < 24} {incr round} {
        switch $mode {
            placement { detailed_placement; estimate_parasitics -placement }
            global_routing { estimate_parasitics -global_routing }
            routed { extracted_parasitics }
        }
        foreach inst [$block getInsts] {
            if {[string match sram_clk_* [$inst getName]] && [string match sg13g2_dly* [[$inst getMaster] getName]]} { learn $inst }
        }
        set branches [branches]
        set mean {}
        dict for {pin branch} $branches {
            set root [lindex $branch 0]
            if {![dict exists $mean [$root getName]]} { dict set mean [$root getName] [mean_arrival [registers [[port_of $root] getNet]]] }
        }
        if {$mode ne "placement"} { global_route -start_incremental }
        set short {}
        set edits 0
        dict for {pin branch} $branches {
            lassign $branch root buf chain
            set have [expr {[dict get $mean [$root getName]] - [arrival $pin]}]
            set error [expr {abs($have - $lead)}]
            if {$error <= $window || [dict exists $done $pin]} continue

            # On routed wires each edit is routed again, and a delay cell steps by
            # 0.1 ns or more, as wide as the band: a step that carries the pin
            # further off on the other side is undone, and the pin's buffer size
            # then takes single steps, each undone if it leaves the pin further off.
            if {$mode eq "routed" && [dict exists $undo $pin]} {
                lassign [dict get $undo $pin] before side_before script
                dict unset undo $pin
                if {$error > $before && ([dict exists $sizing $pin] || ($have > $lead) != $side_before)} {
                    puts [format "cts: %s leads by %.3f ns, %.3f before its last edit: undone" $pin $have [expr {$side_before ? $lead + $before : $lead - $before}]]
                    eval $script
                    # the size moves the lead either way on a long branch, so each
                    # direction gets its try
                    if {![dict exists $sizing $pin]} {
                        dict set sizing $pin 1
                    } elseif {[dict get $sizing $pin] == 1} {
                        dict set sizing $pin -1
                    } else {
                        dict set done $pin 1
                    }
                    incr edits
                    continue
                }
            }
            dict incr tries $pin
            puts [format "cts: %s leads by %.3f ns (try %d)" $pin $have [dict get $tries $pin]]
            if {[dict get $tries $pin] > 16} continue
            incr edits
            set place [$buf getLocation]
            set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
            set size [expr {[lsearch $sizes [[$buf getMaster] getName]] + ($have > $lead ? 1 : -1)}]

            # a delay cell steps by about 0.1 ns, more than the window: once a pin
            # has stepped past the lead, its buffer's size takes the finer steps,
            # except on routed wires, where the size moves the lead either way
            set side [expr {$have > $lead}]
            if {[dict exists $last_side $pin] && [dict get $last_side $pin] != $side} { dict set fine $pin 1 }
            dict set last_side $pin $side
            set in [$buf findITerm A]
            if {$mode eq "routed" && [dict exists $sizing $pin]} {
                set size [expr {[lsearch $sizes [[$buf getMaster] getName]] + [dict get $sizing $pin] * ($have > $lead ? 1 : -1)}]
                if {$size < 0 || $size >= [llength $sizes]} {
                    dict set done $pin 1
                    continue
                }
                set master [[$buf getMaster] getName]
                $buf swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
                dict set undo $pin [list $error $side [list $buf swapMaster [[ord::get_db] findMaster $master]]]
            } elseif {$mode ne "routed" && ([dict exists $fine $pin] || [dict get $tries $pin] > 4) && $size >= 0 && $size < [llength $sizes]} {
                $buf swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
            } elseif {$have > $lead} {
                set cell [insert [pick [expr {$have - $lead + $window / 2}]] [$in getNet] [list $in] $place]
                dict set undo $pin [list $error $side [list clinker::cts::remove $cell]]
            } elseif {[llength $chain]} {
                # late: the last delay cell gives way to a smaller one, or goes
                set last [lindex $chain end]
                set master [[$last getMaster] getName]
                set next [smaller $master]
                if {$next eq ""} {
                    remove $last
                    dict set undo $pin [list $error $side [list clinker::cts::insert $master [$in getNet] [list $in] $place]]
                } else {
                    $last swapMaster [[ord::get_db] findMaster $next]
                    dict set undo $pin [list $error $side [list $last swapMaster [[ord::get_db] findMaster $master]]]
                }
            } else {
                set port [[port_of $root] getName]
                set need [expr {$lead - $have}]
                if {![dict exists $short $port] || [dict get $short $port] < $need} { dict set short $port $need }
            }
        }
        dict for {port need} $short {
            set net [[$block findBTerm $port] getNet]
            set tree [lmap iterm [loads $net] {
                expr {[serves_srams [$iterm getInst]] ? [continue] : $iterm}
            }]
            insert [pick $need] $net $tree [driver_location [list port $port]]
        }
        puts "cts: SRAM clock round $round ($mode), $edits pins off the lead, [dict size $short] trees lengthened"
        global_connect
        if {$mode ne "placement"} {
            detailed_placement
            global_route -end_incremental
            if {$mode eq "routed" && $edits} {
                detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
            }
        }
        if {!$edits} break
    }

    if {$mode eq "global_routing"} { estimate_parasitics -global_routing }
    dont_touch set_dont_touch
}

# Extracted parasitics at the slow corner as sign-off takes them: the rules'
# nominal capacitance scaled in the SPEF's unit (CLINKER_CAP_SCALE).
proc clinker::cts::extracted_parasitics {} {
    set spef [file join $::env(RESULTS_DIR) sram_lead.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    set scale $::env(CLINKER_CAP_SCALE)
    set fh [open $spef r]
    set head [read $fh 4096]
    set body [read $fh]
    close $fh
    if {![regsub -line {^\*C_UNIT 1 PF$} $head "*C_UNIT $scale PF" head]} { error "cts: no capacitance unit in $spef" }
    set fh [open $spef w]
    puts -nonewline $fh $head$body
    close $fh
    read_spef $spef
    file delete $spef
}

# the SRAM clock cells and their nets kept from, or given back to, the repairs
proc clinker::cts::dont_touch {command} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![serves_srams $inst]} continue
        $command [get_cells [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $command [get_nets [[$iterm getNet] getName]] }
        }
    }
}

# The lead of each SRAM clock pin over its registers at the slow corner.
proc clinker::cts::report_lead {{file ""}} {
    set lines {}
    dict for {pin branch} [branches] {
        lassign $branch root buf chain
        set regs [registers [[port_of $root] getNet]]
        set regs_at [mean_arrival $regs]
        set pin_at [arrival $pin]
        lappend lines [format "%-34s lead %6.3f ns (registers %6.3f, pin %6.3f; %d registers, %d delay cells)" \
                           $pin [expr {$regs_at - $pin_at}] $regs_at $pin_at [llength $regs] [llength $chain]]
    }
    foreach line $lines { puts "cts: $line" }
    if {$file ne ""} {
        set fh [open $file w]
        puts $fh "SRAM clock lead at the slow corner, latest rising arrivals in ns"
        foreach line $lines { puts $fh $line }
        close $fh
    }
}
