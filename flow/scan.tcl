# core chains run west to east in stripes, each walked in an odd number of
# serpentine lanes so that it ends on the east edge at its scan_out

namespace eval clinker::scan {}

proc clinker::scan::twins {} {
    set twin {}
    foreach pair $::env(TECH_SCAN_MAP) {
        lassign [split $pair :] flop scan
        dict set twin $flop $scan
    }
    return $twin
}

# A port's net, or the net behind its boundary buffer where the pin has one
# (flow/boundary.tcl)
proc clinker::scan::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    if {[info commands ::clinker::boundary::inside_net] eq ""} { source $::env(CLINKER_FLOW)/boundary.tcl }
    return [clinker::boundary::inside_net $bterm]
}

proc clinker::scan::pin_y {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    return [[$bpin getBBox] yMin]
}

proc clinker::scan::swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set twin [twins]
    set scan_en [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twin $master]} continue
        set name [$inst getName]
        set new [odb::dbInst_create $block [$db findMaster [dict get $twin $master]] "${name}__scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$new findITerm $pin] connect $net
        }
        odb::dbInst_destroy $inst
        $new rename $name
        [$new findITerm SCE] connect $scan_en
        incr count
    }
    puts "scan: $count flops swapped for their scan twins, SCE on scan_en"
    return $count
}

# The clock port that reaches an instance's clock pin, through buffers, inverters and clock gates.
proc clinker::scan::clock_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver [$it getInst]; break } }
        if {$driver eq ""} { return "" }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} { set next [$driver findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

proc clinker::scan::center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in serpentine lanes: lanes by y, west to east in even lanes, back in
# odd ones; along x, lanes by x, north to south in even lanes and back in odd ones.
proc clinker::scan::serpentine {flops lanes {axis y}} {
    set items [lmap f $flops { list $f {*}[center $f] }]
    set across [expr {$axis eq "y" ? 2 : 1}]
    set along [expr {$axis eq "y" ? 1 : 2}]
    set items [lsort -integer -index $across $items]
    set n [llength $items]
    set order {}
    for {set l 0} {$l < $lanes} {incr l} {
        set lane [lrange $items [expr {$l * $n / $lanes}] [expr {($l + 1) * $n / $lanes - 1}]]
        set back [expr {$axis eq "y" ? $l % 2 : 1 - $l % 2}]
        set lane [lsort -integer -index $along {*}[expr {$back ? "-decreasing" : ""}] $lane]
        foreach item $lane { lappend order [lindex $item 0] }
    }
    return $order
}

proc clinker::scan::chain_ids {} {
    expr {[info exists ::env(SCAN_CHAINS)] && $::env(SCAN_CHAINS) ne "" ? $::env(SCAN_CHAINS) : {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
}

proc clinker::scan::pin_x {name} {
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    return [[$bpin getBBox] xMin]
}

proc clinker::scan::is_sync_first {inst} { string match {*sync.stage1*} [$inst getName] }

proc clinker::scan::stitch {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set twin [twins]
    set scan_cells [dict values $twin]
    set fe_chains $::env(SCAN_FE_CHAINS)
    set max_len $::env(SCAN_MAX_LENGTH)
    set lane_um [expr {[info exists ::env(SCAN_LANE_UM)] ? $::env(SCAN_LANE_UM) : 20}]
    set clk_chains [lmap c [chain_ids] { expr {$c in $fe_chains ? [continue] : $c} }]
    set axis [expr {[info exists ::env(SCAN_AXIS)] && $::env(SCAN_AXIS) ne "" ? $::env(SCAN_AXIS) : "y"}]

    # flops by the clock port that reaches them
    set domains {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_cells} continue
        dict lappend domains [clock_of $inst] $inst
    }
    foreach d [dict keys $domains] {
        if {$d ni {clk fe_clk}} { error "scan: [llength [dict get $domains $d]] flops on no known clock ('$d'), e.g. [[lindex [dict get $domains $d] 0] getName]" }
    }

    set chains {}
    foreach {clock ids} [list clk $clk_chains fe_clk $fe_chains] {
        set flops [expr {[dict exists $domains $clock] ? [dict get $domains $clock] : {}}]
        set n [llength $ids]
        set len [expr {($n ? ([llength $flops] + $n - 1) / $n : 0)}]
        if {$len > $max_len} { error "scan: $clock has [llength $flops] flops: $n chains of $len exceed $max_len" }
        # stripes by y (or x), in the order of their scan_in pins
        set across [expr {$axis eq "y" ? 1 : 0}]
        set items [lsort -integer -index 1 [lmap f $flops { list $f [lindex [center $f] $across] }]]
        set pins [lsort -integer -index 1 [lmap c $ids { list $c [pin_$axis "scan_in\[$c\]"] }]]
        set i 0
        foreach pin $pins {
            set c [lindex $pin 0]
            set stripe [lmap item [lrange $items [expr {$i * [llength $items] / $n}] [expr {($i + 1) * [llength $items] / $n - 1}]] { lindex $item 0 }]
            set ys [lmap f $stripe { lindex [center $f] $across }]
            set height [expr {$ys eq "" ? 0 : ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set lanes [expr {max(1, round($height / $lane_um))}]
            # core chains end east (odd lanes); the front end's come back west
            # (even), and stripes along x come back north (even)
            if {$axis eq "y" && $clock eq "clk" && $lanes % 2 == 0} { incr lanes }
            if {($axis eq "x" || $clock eq "fe_clk") && $lanes % 2 == 1} { incr lanes }
            set order [serpentine $stripe $lanes $axis]
            # never end on a synchronizer's first stage
            if {[llength $order] && [is_sync_first [lindex $order end]]} {
                set j [llength $order]
                while {[incr j -1] >= 0 && [is_sync_first [lindex $order $j]]} {}
                if {$j < 0} { error "scan: chain $c holds only synchronizer first stages" }
                set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
            }
            dict set chains $c [list $clock $order]
            incr i
        }
    }

    # wire them
    set buffer [[ord::get_db] findMaster sg13g2_buf_2]
    foreach c [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $c] clock order
        set prev [port_net "scan_in\[$c\]"]
        foreach f $order {
            [$f findITerm SCD] connect $prev
            set q [$f findITerm Q]
            set prev [$q getNet]
            if {$prev eq "NULL"} {
                set prev [odb::dbNet_create $block "scan_q_[$f getName]"]
                $q connect $prev
            }
        }
        # scan_out[c] was tied low in the RTL: drop the tie, drive it from the last flop
        set out [port_net "scan_out\[$c\]"]
        foreach it [$out getITerms] {
            if {[$it isOutputSignal]} {
                set tie [$it getInst]
                $it disconnect
                set used 0
                foreach other [$tie getITerms] { if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { set used 1 } }
                if {!$used} { odb::dbInst_destroy $tie }
            }
        }
        set buf [odb::dbInst_create $block $buffer "scan_out_buf_$c"]
        [$buf findITerm A] connect $prev
        [$buf findITerm X] connect $out
        lassign [center [lindex $order end]] x y
        $buf setLocation $x $y
        $buf setPlacementStatus PLACED
        puts [format "scan: chain %2d on %-6s %5d flops, %s -> %s" $c $clock [llength $order] \
                  [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
    global_connect

    # the chains, for checks and for reordering by clock-tree leaf later
    set fh [open $::env(RESULTS_DIR)/scan_chains.txt w]
    foreach c [lsort -integer [dict keys $chains]] {
        lassign [dict get $chains $c] clock order
        puts $fh "chain $c $clock [llength $order]"
        foreach f $order { puts $fh "  [$f getName]" }
    }
    close $fh
}

# Splits a list of {iterm x y} along its wider side into clusters of size, every
# one full but the last.
proc clinker::scan::bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set clusters [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {$clusters / 2 * $size}]
    concat [bisect [lrange $items 0 $cut-1] $size] [bisect [lrange $items $cut end] $size]
}

# scan_en as a tree in place of the chains of buffers that repair strings on a
# net of 10,000 loads. Liberty's fanout limit of 8 binds, so every buffer takes
# 8 loads, and each level has one eighth of the buffers of the level below.
proc clinker::scan::enable_tree {} {
    set block [ord::get_db_block]
    set root [port_net scan_en]
    set sinks {}
    set cells {}
    set nets {}
    set todo [list $root 0]
    while {[llength $todo]} {
        set todo [lassign $todo net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
                set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                lappend cells $inst
                lappend nets [$out getNet]
                lappend todo [$out getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]
            } elseif {$parity} {
                error "scan: [$inst getName] takes scan_en inverted"
            } else {
                lappend sinks $iterm
            }
        }
    }
    # a clock gate kept whole for the SRAM clock pins is one of the sinks
    set kept [lmap iterm $sinks { expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]} }]
    foreach inst $kept { $inst setDoNotTouch 0 }
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }

    # The clock gates' test enables hang from the port itself, because the stores'
    # gate moves to the clock port after the tree, away from any leaf of this tree.
    set gates [lmap iterm $sinks { expr {[[$iterm getInst] findITerm SCD] eq "NULL" ? $iterm : [continue]} }]
    set flops [lmap iterm $sinks { expr {[[$iterm getInst] findITerm SCD] ne "NULL" ? $iterm : [continue]} }]
    foreach iterm $gates { $iterm connect $root }

    set fanout 8
    set level [lmap iterm $flops { list $iterm {*}[center [$iterm getInst]] }]
    set depth 0
    set count 0
    set counts {}
    set tree {}
    set master [[ord::get_db] findMaster sg13g2_buf_1]
    while {[llength $level] + [llength $gates] > $fanout} {
        set next {}
        foreach group [bisect $level $fanout] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set name scan_en_${depth}_[incr count]
            set buf [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buf findITerm X] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            $buf setLocation $x $y
            $buf setPlacementStatus PLACED
            lappend next [list [$buf findITerm A] $x $y]
            lappend tree $buf
        }
        lappend counts [llength $next]
        set level $next
        incr depth
    }
    foreach item $level { [lindex $item 0] connect $root }
    foreach inst $kept { $inst setDoNotTouch 1 }
    global_connect

    # Each buffer, from the top down, is the smallest that keeps the slew at its
    # loads within half of Liberty's 2.51 ns on estimated wires, which leaves room
    # for the routed ones. The tree is then kept from repair, which resizes and
    # splits hand-placed cells even where every limit is met.
    estimate_parasitics -placement
    set slew_bound 1.25
    set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    foreach buf [lreverse $tree] {
        set loads [get_pins -of_objects [get_nets [[[$buf findITerm X] getNet] getName]] -filter "direction == input"]
        set size 0
        while {[tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]] > $slew_bound && $size < [llength $sizes] - 1} {
            replace_cell [get_cells [$buf getName]] [lindex $sizes [incr size]]
        }
    }
    foreach buf $tree {
        $buf setDoNotTouch 1
        [[$buf findITerm X] getNet] setDoNotTouch 1
    }
    set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects [get_nets -of_objects [get_cells scan_en_*]] -filter "direction == input"] { get_property $pin slew_max }]]
    set masters {}
    foreach buf $tree { dict incr masters [[$buf getMaster] getName] }
    puts "scan: scan_en tree of $depth levels, $count buffers ([join $counts { + }] from the leaves up), for [llength $flops] flops, and [llength $gates] clock gates on the port (was [llength $cells] buffers and inverters)"
    puts "scan: scan_en buffers [join [lmap {master number} $masters { string cat "$number $master" }] {, }], worst slew [format %.3f $worst] ns on estimated wires"
}

# A cell of one input and one output that passes or inverts it (buffer, inverter,
# delay cell) as {input output inverting}, or nothing for any other cell.
proc clinker::scan::repeater {inst} {
    variable repeaters
    set master [$inst getMaster]
    set name [$master getName]
    if {[info exists repeaters($name)]} { return $repeaters($name) }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set repeaters($name) ""
    set cell [sta::find_liberty_cell $name]
    if {[llength $inputs] == 1 && [llength $outputs] == 1 && $cell ne "NULL"} {
        set input [lindex $inputs 0]
        set function [string map {( "" ) "" " " ""} [[$cell find_liberty_port [lindex $outputs 0]] function]]
        if {$function eq $input} { set repeaters($name) [list $input [lindex $outputs 0] 0] }
        if {$function eq "!$input"} { set repeaters($name) [list $input [lindex $outputs 0] 1] }
    }
    return $repeaters($name)
}

# Where a net goes in shift, through any repeaters: {kind object repeaters} of the
# one shift input (kind pin) or scan_out port (kind port) that it reaches.
proc clinker::scan::shift_link {net chain after} {
    set todo [list $net 0 {}]
    set found {}
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net parity cells]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port $bterm $parity $cells] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list pin $iterm $parity $cells]
                continue
            }
            lassign [repeater $inst] input output inverting
            if {$input ne $pin} continue
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend todo $next [expr {$parity ^ $inverting}] [concat $cells [list $inst]] }
        }
    }
    if {[llength $found] != 1} { error "scan: chain $chain $after reaches [llength $found] shift inputs and scan outputs" }
    lassign [lindex $found 0] kind end parity cells
    if {$parity} { error "scan: chain $chain inverts $after, through [join [lmap c $cells { $c getName }] {, }]" }
    return [list $kind $end $cells]
}

# from first to last through every leaf's flops, each leaf whole, nearest first
proc clinker::scan::nearest_leaves {first leaves last} {
    set at {}
    foreach flop [concat [list $first] {*}[dict values $leaves]] { dict set at $flop [center $flop] }
    set path [list $first]
    lassign [dict get $at $first] x y
    while {[dict size $leaves]} {
        set best ""
        dict for {leaf flops} $leaves {
            foreach flop $flops {
                lassign [dict get $at $flop] fx fy
                set d [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $leaf $flop] }
            }
        }
        lassign $best d leaf here
        set rest [lsearch -all -inline -not -exact [dict get $leaves $leaf] $here]
        dict unset leaves $leaf
        while 1 {
            lappend path $here
            lassign [dict get $at $here] x y
            if {![llength $rest]} break
            set best ""
            foreach flop $rest {
                lassign [dict get $at $flop] fx fy
                set d [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $flop] }
            }
            set here [lindex $best 1]
            set rest [lsearch -all -inline -not -exact $rest $here]
        }
    }
    lappend path $last
}

# After the tree: each chain keeps its flops, its ends and its direction, but the
# flops of one clock-tree leaf follow each other, so that most shift paths see no
# skew. The chain goes on to the nearest leaf and the nearest flop each time: taken
# in the order of their first flop on the chain, the leaves strung 101 links over
# 300 um onto the flops' outputs (run C18), which placement had not timed.
proc clinker::scan::reorder_by_leaf {file} {
    set fh [open $file w]
    set moved 0
    set link_cells {}
    set lengths {}
    foreach c [chain_ids] {
        set order {}
        set before {}
        set net [port_net "scan_in\[$c\]"]
        set after "at scan_in\[$c\]"
        while {1} {
            lassign [shift_link $net $c $after] kind end cells
            if {$kind eq "port"} {
                if {[$end getName] ne "scan_out\[$c\]"} { error "scan: chain $c ends at [$end getName]" }
                break
            }
            set flop [$end getInst]
            if {[dict exists $before [$flop getName]]} { error "scan: chain $c loops at [$flop getName]" }
            if {[llength $order]} {
                dict set before [$flop getName] [lindex $order end]
                lappend link_cells {*}$cells
            } else {
                dict set before [$flop getName] ""
            }
            lappend order $flop
            set net [[$flop findITerm Q] getNet]
            set after "after [$flop getName]"
        }
        if {[llength $order] < 2} { error "scan: chain $c has [llength $order] flops" }

        set leaves {}
        foreach flop [lrange $order 1 end-1] {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set new [nearest_leaves [lindex $order 0] $leaves [lindex $order end]]

        # A flop with a new predecessor takes its Q straight, and whatever sat on
        # its old link is removed below once it drives nothing: hold repair after
        # the tree puts delay cells back where the built tree needs them.
        set prev [lindex $new 0]
        foreach flop [lrange $new 1 end] {
            if {[dict get $before [$flop getName]] ne $prev} {
                set scd [$flop findITerm SCD]
                $scd disconnect
                $scd connect [[$prev findITerm Q] getNet]
                incr moved
            }
            set prev $flop
        }
        set clock [clock_of [lindex $new 0]]
        dict lappend lengths $clock [llength $new]
        puts $fh "chain $c $clock [llength $new]"
        foreach flop $new { puts $fh "  [$flop getName]" }
        puts "scan: chain $c, [llength $new] flops reordered end to end over [dict size $leaves] clock leaves"
    }
    close $fh

    # repeaters that served only the old links
    set removed {}
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $link_cells {
            set out [[$inst findITerm [lindex [repeater $inst] 1]] getNet]
            if {$out ne "NULL" && ([llength [$out getBTerms]] || [llength [lsearch -all [lmap i [$out getITerms] { $i isInputSignal }] 1]])} {
                lappend kept $inst
                continue
            }
            dict incr removed [[$inst getMaster] getName]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} { odb::dbNet_destroy $out }
            set changed 1
        }
        set link_cells $kept
    }
    puts "scan: chains reordered by clock-tree leaf, $moved flops given a new predecessor"
    dict for {clock sizes} $lengths {
        puts "scan: [llength $sizes] chains on $clock, [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes] flops"
    }
    puts "scan: [tcl::mathop::+ 0 {*}[dict values $removed]] repeaters of the old links removed ([join [lmap {master count} $removed { string cat "$count $master" }] {, }])"
}
