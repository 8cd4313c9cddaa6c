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

# Macro clock pins that lead their registers: the SRAMs' and, at a top, each
# partition's clock pin, which leads by the partition's own insertion
# (MACRO_LEADS: master:lead pairs in ns).
proc clinker::cts::lead_pin {iterm} {
    set pins {A_CLK B_CLK}
    if {[info exists ::env(MACRO_CLOCK_PINS)] && $::env(MACRO_CLOCK_PINS) ne ""} { set pins $::env(MACRO_CLOCK_PINS) }
    expr {[[$iterm getMTerm] getName] in $pins}
}

proc clinker::cts::lead_of {pin lead} {
    if {![info exists ::env(MACRO_LEADS)]} { return $lead }
    set master [[[[ord::get_db_block] findInst [file dirname $pin]] getMaster] getName]
    foreach pair $::env(MACRO_LEADS) {
        lassign [split $pair :] name value
        if {$name eq $master} { return $value }
    }
    return $lead
}

# before the tree: the SRAM clock pins off their nets, so the tree balances registers alone
proc clinker::cts::detach_srams {} {
    variable detached
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![lead_pin $iterm]} continue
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
proc clinker::cts::insert {master net loads location {prefix sram_clk_}} {
    variable count
    set block [ord::get_db_block]
    # names go on from those of an earlier session
    while {[$block findInst $prefix[incr count]] ne "NULL" || [$block findNet $prefix${count}_net] ne "NULL"} {}
    set name $prefix$count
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

# After the tree: each SRAM pin gets a buffer at the clock's port, a landing
# buffer by the pin and the pin's own buffer beside it. The long branch is then a
# net of two pins, which the estimates foretell as extraction does; a trunk shared
# by the pins was routed up to 0.14 ns slower than its global route foretold.
# Every later trim edits only the short nets behind the landing buffer, which is
# fixed in place, so that routing an edit again never touches the long branch.
# Pins behind the stores' clock gate hang from that gate, moved to the port,
# through one buffer: the gate alone took 0.74 ns at slow to drive the seven
# port buffers. trim then sets each lead.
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
            set buffer [insert sg13g2_buf_8 [[$gate findITerm GCLK] getNet] {} [driver_location [list port [$port getName]]]]
            set source [[$buffer findITerm X] getNet]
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
            set landing [insert sg13g2_buf_4 $branch [list $iterm] [beside $inst $pin] sram_clk_landing_]
            insert sg13g2_buf_4 [[$landing findITerm X] getNet] [list $iterm] [beside $inst $pin]
        }
    }
    global_connect

    # A block whose stores lie far from its clock pin starts with its register
    # tree behind a delay cell (CTS_TREE_DELAY_CELL): on routed wires its
    # farthest stores came up to 0.36 ns short of their lead without one.
    if {[info exists ::env(CTS_TREE_DELAY_CELL)] && $::env(CTS_TREE_DELAY_CELL) ne ""} {
        foreach port [lsort -unique [lmap item $detached { [port_of [driver_net [lindex $item 2]]] getName }]] {
            set net [[$block findBTerm $port] getNet]
            set tree [lmap iterm [loads $net] { expr {[serves_srams [$iterm getInst]] ? [continue] : $iterm} }]
            insert $::env(CTS_TREE_DELAY_CELL) $net $tree [driver_location [list port $port]] sram_clk_tree_
        }
    }
    trim $lead $window placement

    foreach inst [$block getInsts] {
        if {[landing $inst]} { $inst setPlacementStatus FIRM }
    }
}

proc clinker::cts::landing {inst} {
    string match sram_clk_landing_* [$inst getName]
}

# Each SRAM clock pin's branch, read from the layout: {pin {root buffer chain
# landing}}, with root the net whose registers the pin leads, buffer the cell at
# the pin, chain the delay cells between the landing buffer and it, nearest the
# pin last.
proc clinker::cts::branches {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![lead_pin $iterm] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set buffer ""
            set chain {}
            set landing ""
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
                } elseif {[landing $cell]} {
                    set landing $cell
                } elseif {$landing eq "" && $master ne "sg13g2_buf_16"} {
                    set chain [linsert $chain 0 $cell]
                }
                set net [[$cell findITerm A] getNet]
            }
            dict set found [$inst getName]/[[$iterm getMTerm] getName] [list $net $buffer $chain $landing]
        }
    }
    return $found
}

# Sets each SRAM clock pin's lead over its registers to within window of lead, on
# wires estimated from the placement (mode placement) or from the global routes
# (global_routing). Delay cells before a pin's buffer trim its lead. Where the
# delay cells step past the window both ways, the pin's own buffer takes the last
# step by its size. Where a pin comes late even without delay cells, a delay cell
# between the port and the whole register tree lengthens that tree.
proc clinker::cts::trim {default_lead window mode} {
    set block [ord::get_db_block]
    dont_touch unset_dont_touch
    set tries {}
    set last_side {}
    set fine {}
    for {set round 0} {$round < 24} {incr round} {
        switch $mode {
            placement { detailed_placement; estimate_parasitics -placement }
            global_routing { estimate_parasitics -global_routing }
        }
        foreach inst [$block getInsts] {
            if {[string match sram_clk_* [$inst getName]] && [string match sg13g2_dly* [[$inst getMaster] getName]]} { learn $inst }
        }
        set branches [branches]
        set mean [means $branches]
        if {$mode eq "global_routing"} { global_route -start_incremental }
        set short {}
        set short_pins 0
        set edits 0
        dict for {pin branch} $branches {
            lassign $branch root buf chain
            set have [expr {[dict get $mean [$root getName]] - [arrival $pin]}]
            set lead [lead_of $pin $default_lead]
            if {abs($have - $lead) <= $window} continue
            dict incr tries $pin
            puts [format "cts: %s leads by %.3f ns (try %d)" $pin $have [dict get $tries $pin]]
            if {[dict get $tries $pin] > 16} continue
            incr edits
            set place [$buf getLocation]
            set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
            set size [expr {[lsearch $sizes [[$buf getMaster] getName]] + ($have > $lead ? 1 : -1)}]

            # a delay cell steps by about 0.1 ns, more than the window: once a pin
            # has stepped past the lead, its buffer's size takes the finer steps
            set side [expr {$have > $lead}]
            if {[dict exists $last_side $pin] && [dict get $last_side $pin] != $side} { dict set fine $pin 1 }
            dict set last_side $pin $side
            set in [$buf findITerm A]
            if {([dict exists $fine $pin] || [dict get $tries $pin] > 4) && $size >= 0 && $size < [llength $sizes]} {
                $buf swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
            } elseif {$have > $lead} {
                insert [pick [expr {$have - $lead + $window / 2}]] [$in getNet] [list $in] $place
            } elseif {[llength $chain]} {
                # late: the last delay cell gives way to a smaller one, or goes
                set last [lindex $chain end]
                set next [smaller [[$last getMaster] getName]]
                if {$next eq ""} {
                    remove $last
                } else {
                    $last swapMaster [[ord::get_db] findMaster $next]
                }
            } else {
                set port [[port_of $root] getName]
                set need [expr {$lead - $have}]
                if {![dict exists $short $port] || [dict get $short $port] < $need} { dict set short $port $need }
                incr short_pins
            }
        }
        # Until a delay cell has been timed, pick knows no delays and would take
        # the largest: the trees wait a round. A tree already lengthened takes
        # the new cell in front of the last one.
        # Where every pin is late (a top whose partitions lead by their whole
        # insertion), no delay cell would ever be timed: the trees then start
        # with the smallest.
        variable delay
        set seed [expr {![dict size $delay] && [dict size $short] && $short_pins == $edits}]
        if {![dict size $delay] && !$seed} { set short {} }
        dict for {port need} $short {
            set net [[$block findBTerm $port] getNet]
            set tree [lmap iterm [loads $net] {
                set inst [$iterm getInst]
                expr {[serves_srams $inst] && ![string match sram_clk_tree_* [$inst getName]] ? [continue] : $iterm}
            }]
            insert [expr {$seed ? "sg13g2_dlygate4sd1_1" : [pick $need]}] $net $tree [driver_location [list port $port]] sram_clk_tree_
        }
        puts "cts: SRAM clock round $round ($mode), $edits pins off the lead, [dict size $short] trees lengthened"
        global_connect
        if {$mode eq "global_routing"} {
            detailed_placement
            global_route -end_incremental
        }
        if {!$edits} break
    }

    if {$mode eq "global_routing"} { estimate_parasitics -global_routing }
    dont_touch set_dont_touch
}

# the mean register arrival behind each root of the branches, by root name
proc clinker::cts::means {branches} {
    set mean {}
    dict for {pin branch} $branches {
        set root [lindex $branch 0]
        if {![dict exists $mean [$root getName]]} { dict set mean [$root getName] [mean_arrival [registers [[port_of $root] getNet]]] }
    }
    return $mean
}

# Sets each SRAM clock pin's lead on extracted wires after detailed routing, in
# rounds. A pin off the lead by more than window gets the edits that, timed in
# place before they are routed, bring it nearest the lead: a delay cell added
# before the pin's buffer, the last one swapped or taken out, and the buffer's
# size. All of them lie behind the landing buffer, so routing them again moves
# no long wire. Each routed round is saved in folder, and the file of the best
# round is returned.
proc clinker::cts::settle {default_lead window folder} {
    set best {}
    set violations 0
    set foretold {}
    for {set round 0} {1} {incr round} {
        extracted_parasitics
        set branches [branches]
        set mean [means $branches]
        set off {}
        set worst 0.0
        dict for {pin branch} $branches {
            set have [expr {[dict get $mean [[lindex $branch 0] getName]] - [arrival $pin]}]
            set lead [lead_of $pin $default_lead]
            set worst [expr {max($worst, abs($have - $lead))}]
            if {abs($have - $lead) > $window} { dict set off $pin $have }
            if {[dict exists $foretold $pin]} {
                puts [format "cts: %s leads by %.3f ns, foretold %.3f ns" $pin $have [dict get $foretold $pin]]
            }
        }
        set foretold {}
        set file [file join $folder round$round.odb]
        write_db $file
        puts [format "cts: routed round %d, %d pins off the lead by over %.3f ns, the worst by %.3f ns, %d router violations, saved as %s" \
                  $round [dict size $off] $window $worst $violations [file tail $file]]
        set score [list [expr {$violations > 0}] [dict size $off] $worst]
        if {![llength $best] || [before $score [lindex $best 0]]} {
            set best [list $score $file]
        }
        if {![dict size $off] || $round == 6} break

        # Legalizing an edit can push the branch's cells a few microns apart, and
        # a delay cell's delay grows with its wire: each edit is timed again once
        # placed, with the wires of its nets estimated, and planned anew before
        # any routing where it then misses what was foretold.
        dont_touch unset_dont_touch
        global_route -start_incremental
        set todo $off
        set edits_made 0
        set stuck {}
        for {set pass 0} {$pass < 3 && [dict size $todo]} {incr pass} {
            set branches [branches]
            set edited 0
            dict for {pin have} $todo {
                lassign [dict get $branches $pin] root buf chain
                set lead [lead_of $pin $default_lead]
                lassign [choose $pin $have $buf $chain $lead] edits expected
                puts [format "cts: %s leads by %.3f ns; %s foretells %.3f ns" $pin $have [describe $edits] $expected]
                dict set foretold $pin $expected
                if {$lead != $default_lead && $lead - $expected > $window} { dict set stuck $pin [expr {$lead - $expected}] }
                if {![llength $edits]} continue
                apply $buf $edits
                incr edited
            }
            if {!$edited} break
            incr edits_made $edited
            global_connect
            detailed_placement
            set todo {}
            dict for {pin expected} $foretold {
                set placed [expr {[dict get $mean [[lindex [dict get $branches $pin] 0] getName]] - [arrival $pin]}]
                if {abs($placed - $expected) > 0.01} { dict set todo $pin $placed }
            }
        }
        # Where the level asks for it (SRAM_LEAD_TREE), a partition's clock pin
        # that its own branch can bring no nearer than the window short of its
        # lead is met by lengthening the register tree behind the port by the
        # least of those shortfalls; the SRAM pins, which then lead by as much
        # more, are set back in the rounds that follow (run T21: both engine pins
        # 0.11 and 0.14 ns short with no edit left on their branches).
        if {[info exists ::env(SRAM_LEAD_TREE)] && $::env(SRAM_LEAD_TREE) eq "1" && [dict size $stuck]} {
            set need [tcl::mathfunc::min {*}[dict values $stuck]]
            set root [lindex [dict get [branches] [lindex [dict keys $stuck] 0]] 0]
            lassign [lengthen_tree [port_of $root] $need] edit gain
            puts [format "cts: partition pins short by %s ns with no edit left; register tree %s, %.3f ns later" \
                      [join [lmap value [dict values $stuck] { format %.3f $value }] ", "] $edit $gain]
            if {$edit ne "unchanged"} {
                incr edits_made
                global_connect
                detailed_placement
            }
        }
        global_route -end_incremental
        dont_touch set_dont_touch
        if {!$edits_made} break
        detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
        set violations [detailed_route_num_drvs]
    }
    return [lindex $best 1]
}

# The edit of the delay cells between the clock port and the register tree that,
# timed in place, makes the registers later by nearest need (ns): a delay cell
# added in front of the tree, or one of the tree's cells made another. Returns
# {description gain}, with "unchanged" where no edit comes nearer than none.
proc clinker::cts::lengthen_tree {port need} {
    set block [ord::get_db_block]
    set net [$port getNet]
    set tree [lmap iterm [loads $net] {
        set inst [$iterm getInst]
        expr {[serves_srams $inst] && ![string match sram_clk_tree_* [$inst getName]] ? [continue] : $iterm}
    }]
    set probe [lindex [registers $net] 0]
    if {$probe eq ""} { error "cts: no register behind [$port getName]" }
    set before [arrival $probe]
    set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set choice [list $need unchanged 0.0 {}]
    foreach cell $cells {
        set new [insert $cell $net $tree [driver_location [list port [$port getName]]] sram_clk_tree_]
        set gain [expr {[arrival $probe] - $before}]
        remove $new
        if {abs($gain - $need) < [lindex $choice 0]} { set choice [list [expr {abs($gain - $need)}] "$cell added" $gain [list insert $cell]] }
    }
    foreach inst [$block getInsts] {
        if {![string match sram_clk_tree_* [$inst getName]]} continue
        set was [[$inst getMaster] getName]
        foreach cell $cells {
            if {$cell eq $was} continue
            $inst swapMaster [[ord::get_db] findMaster $cell]
            set gain [expr {[arrival $probe] - $before}]
            $inst swapMaster [[ord::get_db] findMaster $was]
            if {abs($gain - $need) < [lindex $choice 0]} {
                set choice [list [expr {abs($gain - $need)}] "[$inst getName] ($was) made $cell" $gain [list master $inst $cell]]
            }
        }
    }
    lassign [lindex $choice 3] what target cell
    switch $what {
        insert { insert $target $net $tree [driver_location [list port [$port getName]]] sram_clk_tree_ }
        master { $target swapMaster [[ord::get_db] findMaster $cell] }
    }
    lrange $choice 1 2
}

# The edits of one branch that, timed in place, bring the pin nearest the lead:
# {edits lead}, with no edits where none gains.
proc clinker::cts::choose {pin have buf chain lead} {
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    set delays {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    set options [list {}]
    foreach cell $delays { lappend options [list [list insert $cell]] }
    if {[llength $chain]} {
        set last [lindex $chain end]
        lappend options [list [list remove $last]]
        foreach cell $delays {
            if {$cell ne [[$last getMaster] getName]} { lappend options [list [list master $last $cell]] }
        }
        # Where the level asks for it (SRAM_LEAD_EDIT_PAIRS), the last delay cell
        # also gives way to a smaller one, or goes, with another cell added: the
        # delay cells step by 0.1 to 0.26 ns, so a pin whose registers the ECO's
        # skew sizing brought earlier could not be brought earlier by less than a
        # step (run E26: u_sample1 behind an sg13g2_dlygate4sd3_1, 0.847 ns).
        if {[info exists ::env(SRAM_LEAD_EDIT_PAIRS)] && $::env(SRAM_LEAD_EDIT_PAIRS) eq "1"} {
            set index [lsearch $delays [[$last getMaster] getName]]
            set shorter [list [list remove $last]]
            foreach cell [lrange $delays 0 [expr {$index < 0 ? [llength $delays] - 1 : $index - 1}]] {
                lappend shorter [list master $last $cell]
            }
            foreach first $shorter {
                foreach cell $delays { lappend options [list $first [list insert $cell]] }
            }
        }
    }
    set choice [list [expr {abs($have - $lead)}] {} $have]
    foreach option $options {
        foreach size $sizes {
            set edits $option
            if {$size ne [[$buf getMaster] getName]} { lappend edits [list master $buf $size] }
            if {![llength $edits]} continue
            set guess [expr {$have - [try $pin $buf $edits]}]
            # a size alone wins a near tie over a cell added or removed
            if {abs($guess - $lead) < [lindex $choice 0] - 0.002} {
                set choice [list [expr {abs($guess - $lead)}] $edits $guess]
            }
        }
    }
    lrange $choice 1 2
}

# whether a list of figures comes before another, the first figure first
proc clinker::cts::before {a b} {
    foreach x $a y $b {
        if {$x != $y} { return [expr {$x < $y}] }
    }
    return 0
}

# Times edits of a branch in place, before any routing, and takes them back:
# returns how much later the pin's clock then arrives, in ns.
proc clinker::cts::try {pin buf edits} {
    set before [arrival $pin]
    set undo [apply $buf $edits 1]
    set later [expr {[arrival $pin] - $before}]
    foreach step [lreverse $undo] { {*}$step }
    return $later
}

# Makes edits of the branch behind the pin buffer buf: {insert MASTER} before buf,
# {master CELL MASTER}, {remove CELL}, where a trial only bypasses the cell.
# Returns the steps that take them back.
proc clinker::cts::apply {buf edits {trial 0}} {
    set undo {}
    foreach edit $edits {
        lassign $edit what cell master
        switch $what {
            insert {
                set in [$buf findITerm A]
                set new [insert $cell [$in getNet] [list $in] [$buf getLocation]]
                lappend undo [list clinker::cts::remove $new]
            }
            master {
                lappend undo [list $cell swapMaster [$cell getMaster]]
                $cell swapMaster [[ord::get_db] findMaster $master]
            }
            remove {
                if {!$trial} {
                    remove $cell
                    continue
                }
                set in [$cell findITerm A]
                set from [$in getNet]
                set out [[$cell findITerm X] getNet]
                set sinks [loads $out]
                reconnect $sinks $from
                $in disconnect
                lappend undo [list clinker::cts::reconnect $sinks $out] [list $in connect $from]
            }
        }
    }
    return $undo
}

proc clinker::cts::reconnect {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc clinker::cts::describe {edits} {
    if {![llength $edits]} { return "no edit gains" }
    join [lmap edit $edits {
        lassign $edit what cell master
        switch $what {
            insert { format "%s added" $cell }
            remove { format "%s (%s) taken out" [$cell getName] [[$cell getMaster] getName] }
            master { format "%s made %s" [$cell getName] $master }
        }
    }] ", "
}

# Extracted parasitics as sign-off takes them: the rules' nominal capacitance
# scaled in the SPEF's unit, by CLINKER_CAP_SCALE at every corner, or corner by
# corner as scales ({corner scale ...}) gives it.
proc clinker::cts::extracted_parasitics {{scales {}}} {
    set spef [file join $::env(RESULTS_DIR) sram_lead.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    set fh [open $spef r]
    set head [read $fh 4096]
    set body [read $fh]
    close $fh
    if {![llength $scales]} { set scales [list all $::env(CLINKER_CAP_SCALE)] }
    dict for {corner scale} $scales {
        if {![regsub -line {^\*C_UNIT 1 PF$} $head "*C_UNIT $scale PF" scaled]} { error "cts: no capacitance unit in $spef" }
        set fh [open $spef w]
        puts -nonewline $fh $scaled$body
        close $fh
        if {$corner eq "all"} { read_spef $spef } else { read_spef -corner $corner $spef }
    }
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
        lappend lines [format "%-34s lead %6.3f ns (registers %6.3f, pin %6.3f; %d registers, %d delay cells, %s)" \
                           $pin [expr {$regs_at - $pin_at}] $regs_at $pin_at [llength $regs] [llength $chain] [[$buf getMaster] getName]]
    }
    foreach line $lines { puts "cts: $line" }
    if {$file ne ""} {
        set fh [open $file w]
        puts $fh "SRAM clock lead at the slow corner, latest rising arrivals in ns"
        foreach line $lines { puts $fh $line }
        close $fh
    }
}

# The tree builder groups sinks by distance alone, so one branch can serve
# registers on both sides of a store. Over a store only Metal5 runs, east to
# west, and a clock net between a buffer north of a store and one south of it,
# both within the store's width, is routed round the store's end: in E18 the
# branch from clkbuf_4_9_0 south of sample0 to clkbuf_5_20_0 north of it and
# back to clkbuf_7_104 came 0.25 ns later routed than the estimate had it, and
# set the register spread. Each such buffer is hung from the nearest buffer of
# the same tree, outside its own subtree, that it reaches without crossing a store,
# that drives fewer than 8 pins, whose output is within window (ns) of the
# parent's, and whose net is at least 50 um shorter than the one round the
# store. Returns the number of buffers moved.
proc clinker::cts::store_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# whether a net from (ax, ay) to (bx, by) must run round a store's end
proc clinker::cts::crosses {boxes ax ay bx by} {
    expr {[route_length $boxes $ax $ay $bx $by] > abs($ax - $bx) + abs($ay - $by)}
}

# the length of a net from (ax, ay) to (bx, by) that runs round the ends of the
# stores between them
proc clinker::cts::route_length {boxes ax ay bx by} {
    set length [expr {abs($ax - $bx) + abs($ay - $by)}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {min($ay, $by) < $y0 && max($ay, $by) > $y1 && $ax > $x0 && $ax < $x1 && $bx > $x0 && $bx < $x1} {
            set round [expr {abs($ay - $by) + min($ax + $bx - 2 * $x0, 2 * $x1 - $ax - $bx)}]
            set length [expr {max($length, $round)}]
        }
    }
    return $length
}

proc clinker::cts::tree_buffer {inst} {
    expr {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}
}

# whether a tree buffer lies in the subtree of another
proc clinker::cts::below {inst above} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set drv [[[$inst findITerm A] getNet] getFirstOutput]
        if {$drv eq "NULL"} { return 0 }
        set inst [$drv getInst]
        if {$inst eq $above} { return 1 }
        if {![tree_buffer $inst]} { return 0 }
    }
    return 0
}

proc clinker::cts::untangle {window} {
    set block [ord::get_db_block]
    set boxes [store_boxes]
    # each tree buffer's parent, level and root net
    set info {}
    foreach inst [$block getInsts] {
        if {![tree_buffer $inst]} continue
        set level 0
        set net [[$inst findITerm A] getNet]
        set parent ""
        while {1} {
            set drv [$net getFirstOutput]
            if {$drv eq "NULL" || ![tree_buffer [$drv getInst]]} break
            if {$parent eq ""} { set parent [$drv getInst] }
            incr level
            set net [[[$drv getInst] findITerm A] getNet]
        }
        dict set info [$inst getName] [list $inst $parent $level [$net getName]]
    }
    set moved 0
    estimate_parasitics -placement
    dict for {name item} $info {
        lassign $item inst parent level root
        if {$parent eq ""} continue
        lassign [center [$inst getBBox]] cx cy
        lassign [center [$parent getBBox]] px py
        if {![crosses $boxes $px $py $cx $cy]} continue
        set parent_at [arrival [$parent getName]/X]
        set detour [route_length $boxes $px $py $cx $cy]
        set best {}
        dict for {other oitem} $info {
            lassign $oitem candidate - olevel oroot
            if {$candidate eq $parent || $candidate eq $inst || $oroot ne $root} continue
            # not from its own subtree
            if {[below $candidate $inst]} continue
            set out [[$candidate findITerm X] getNet]
            if {[llength [loads $out]] >= 8} continue
            lassign [center [$candidate getBBox]] qx qy
            if {[crosses $boxes $qx $qy $cx $cy]} continue
            if {abs([arrival $other/X] - $parent_at) > $window} continue
            set distance [expr {abs($qx - $cx) + abs($qy - $cy)}]
            if {$distance > $detour - 50000} continue
            if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
        }
        if {![llength $best]} {
            puts [format "cts: %s runs %.0f um round a store from %s, and no other buffer serves it in less" $name [expr {$detour / 1000.0}] [$parent getName]]
            continue
        }
        lassign $best distance candidate
        set in [$inst findITerm A]
        $in disconnect
        $in connect [[$candidate findITerm X] getNet]
        estimate_parasitics -placement
        puts [format "cts: %s hung from %s (%.0f um) in place of %s (%.0f um round a store)" $name [$candidate getName] \
                  [expr {$distance / 1000.0}] [$parent getName] [expr {$detour / 1000.0}]]
        incr moved
    }
    puts "cts: $moved tree buffers hung from a buffer on their side of the stores"
    return $moved
}
