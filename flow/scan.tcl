# Full scan for Clinker-TIC, by odb: the place-and-route tool has no scan commands.
#
#   clinker::scan::swap     after the floorplan, before the power grid: every flop
#                           becomes its scan twin (TECH_SCAN_MAP), SCE on scan_en
#   clinker::scan::stitch   after global placement: chains by clock domain and by
#                           place, scan_in[k] -> SCD ... Q -> buffer -> scan_out[k]
#
# Chains: SCAN_FE_CHAINS name the front end's (fe_clk) chains; the others are the
# core's (clk). No chain is longer than SCAN_MAX_LENGTH, none ends on a
# synchronizer's first stage. Core chains run west to east in horizontal stripes,
# ordered like their scan_in pins; each stripe is walked in an odd number of
# serpentine lanes so that it ends on the east edge, at its scan_out.

namespace eval clinker::scan {}

proc clinker::scan::twins {} {
    set twin {}
    foreach pair $::env(TECH_SCAN_MAP) {
        lassign [split $pair :] flop scan
        dict set twin $flop $scan
    }
    return $twin
}

proc clinker::scan::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    return [$bterm getNet]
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

# Order flops in serpentine lanes: lanes by y, west to east in even lanes, back in odd ones.
proc clinker::scan::serpentine {flops lanes} {
    set items [lmap f $flops { list $f {*}[center $f] }]
    set items [lsort -integer -index 2 $items]
    set n [llength $items]
    set order {}
    for {set l 0} {$l < $lanes} {incr l} {
        set lane [lrange $items [expr {$l * $n / $lanes}] [expr {($l + 1) * $n / $lanes - 1}]]
        set lane [lsort -integer -index 1 {*}[expr {$l % 2 ? "-decreasing" : ""}] $lane]
        foreach item $lane { lappend order [lindex $item 0] }
    }
    return $order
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
    set clk_chains [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {*}$fe_chains]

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
        # stripes by y, in the order of their scan_in pins
        set items [lsort -integer -index 1 [lmap f $flops { list $f [lindex [center $f] 1] }]]
        set pins [lsort -integer -index 1 [lmap c $ids { list $c [pin_y "scan_in\[$c\]"] }]]
        set i 0
        foreach pin $pins {
            set c [lindex $pin 0]
            set stripe [lmap item [lrange $items [expr {$i * [llength $items] / $n}] [expr {($i + 1) * [llength $items] / $n - 1}]] { lindex $item 0 }]
            set ys [lmap f $stripe { lindex [center $f] 1 }]
            set height [expr {$ys eq "" ? 0 : ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
            set lanes [expr {max(1, round($height / $lane_um))}]
            # core chains end east (odd lanes); the front end's come back west (even)
            if {$clock eq "clk" && $lanes % 2 == 0} { incr lanes }
            if {$clock eq "fe_clk" && $lanes % 2 == 1} { incr lanes }
            set order [serpentine $stripe $lanes]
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

# Halves a list of {iterm x y} along its wider side until no part has more than size.
proc clinker::scan::bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set half [expr {[llength $items] / 2}]
    concat [bisect [lrange $items 0 $half-1] $size] [bisect [lrange $items $half end] $size]
}

# scan_en as a balanced tree, in place of the chains of buffers that repair
# strings on a net of 10,000 loads: clusters of at most 8 pins, each under a
# buffer at its centre, then clusters of those buffers, up to the port.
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
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $cells { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }

    set level [lmap iterm $sinks { list $iterm {*}[center [$iterm getInst]] }]
    set depth 0
    set count 0
    while {[llength $level] > 8} {
        set next {}
        foreach group [bisect $level 8] {
            set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / double([llength $group]))}]
            set name scan_en_${depth}_[incr count]
            set buf [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$depth ? "sg13g2_buf_8" : "sg13g2_buf_4"}]] $name]
            set net [odb::dbNet_create $block ${name}_net]
            [$buf findITerm X] connect $net
            foreach item $group { [lindex $item 0] connect $net }
            $buf setLocation $x $y
            $buf setPlacementStatus PLACED
            lappend next [list [$buf findITerm A] $x $y]
        }
        set level $next
        incr depth
    }
    foreach item $level { [lindex $item 0] connect $root }
    global_connect
    puts "scan: scan_en tree of $depth levels, $count buffers, for [llength $sinks] pins (was [llength $cells] buffers and inverters)"
}

# The shift input that a net reaches, through buffers and pairs of inverters.
proc clinker::scan::shift_input {net} {
    set todo [list $net 0]
    for {set i 0} {$i < 64 && [llength $todo]} {incr i} {
        set todo [lassign $todo net parity]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD" && !$parity} { return $iterm }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} {
                set out [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
                lappend todo [$out getNet] [expr {$kind eq "inv" ? 1 - $parity : $parity}]
            }
        }
    }
    return ""
}

# After the tree: each chain keeps its flops, its ends and its direction, but the
# flops of one clock-tree leaf follow each other, so that most shift paths see no
# skew. Leaves come in the order of their first flop on the chain.
proc clinker::scan::reorder_by_leaf {file} {
    set block [ord::get_db_block]
    set fh [open $file w]
    set moved 0
    for {set c 0} {$c < 16} {incr c} {
        set order {}
        set start ""
        set net [port_net "scan_in\[$c\]"]
        while {[set scd [shift_input $net]] ne "" && [llength $order] < 20000} {
            if {$start eq ""} { set start [$scd getNet] }
            lappend order [$scd getInst]
            set net [[[$scd getInst] findITerm Q] getNet]
        }
        if {[llength $order] < 2} { error "scan: chain $c has [llength $order] flops" }
        set leaves {}
        foreach flop [lrange $order 0 end-1] {
            dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
        }
        set new [concat {*}[dict values $leaves] [list [lindex $order end]]]
        set prev $start
        foreach flop $new {
            set scd [$flop findITerm SCD]
            if {[$scd getNet] ne $prev} {
                $scd disconnect
                $scd connect $prev
                incr moved
            }
            set prev [[$flop findITerm Q] getNet]
        }
        puts $fh "chain $c [llength $new] flops, [dict size $leaves] clock leaves"
        foreach flop $new { puts $fh "  [$flop getName]" }
    }
    close $fh

    # buffers that fed a shift input before and now feed nothing
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out eq "NULL" || [llength [$out getBTerms]]} continue
        if {[llength [lmap iterm [$out getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr removed
    }
    puts "scan: chains reordered by clock-tree leaf, $moved shift inputs moved, $removed idle buffers removed"
}
