# Clinker-TIC floorplan: outline, macro rows, keep-out and pins.
#
# A library of procedures; the hooks in flow/hooks/ call them at their steps:
#   outline        before initialize_floorplan: DIE_AREA and CORE_AREA from a utilization and an aspect
#   keepout        the northeast keep-out: placement blockage and Metal1-Metal5 obstructions
#   place_macros   the four macro rows, found by query, with orientation and a fit check
#   place_pins     ports on the edges where the data flow puts them
#   channel_blockages  no cells in the narrow gaps between macros of a row
#
# The floor is designed from the data flow. Samples arrive on the west edge and
# land in u_landing0/1 at the west end of the middle rows (the receiver sits in
# the channel west of them). Engine 0 works between row N (its metric stores) and
# row M0 (its sample and LLR stores, pins facing north into its band); engine 1
# mirrors it between row M1 and row S. The output buffer ends row S at the east,
# where the transmitter and the m_axis pins are.
#
# Settings (environment, from flow/config.mk): FP_UTIL, FP_ASPECT, FP_KEEPOUT,
# FP_GAP, FP_WEST_CHANNEL, FP_CORE_SPACE, TECH_SCAN_MAP.

namespace eval clinker::fp {
    variable site_w 0.48
    variable row_h 3.78
    variable track_y 0.42
}

proc clinker::fp::setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc clinker::fp::um {dbu} { expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]} }
proc clinker::fp::dbu {um} { expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])} }
proc clinker::fp::snap {value grid} { expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0} }

# The macro instances, found by query: {row name pattern} in west-to-east order.
# Engine 1 lies inside a generate block (g_engine1.u_engine1): the patterns allow it.
proc clinker::fp::rows {} {
    return {
        N  {*u_engine0.u_metric0.u_mem *u_engine0.u_metric1.u_mem *u_engine0.u_metric2.u_mem}
        M0 {*u_landing0.u_mem *u_engine0.u_sample0.u_mem *u_engine0.u_sample1.u_mem *u_engine0.u_llr.u_mem}
        M1 {*u_landing1.u_mem *u_engine1.u_sample0.u_mem *u_engine1.u_sample1.u_mem *u_engine1.u_llr.u_mem}
        S  {*u_engine1.u_metric0.u_mem *u_engine1.u_metric1.u_mem *u_engine1.u_metric2.u_mem *u_outbuf.u_mem}
    }
}

proc clinker::fp::find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $pattern, want 1" }
    return [lindex $found 0]
}

proc clinker::fp::size {inst} {
    set m [$inst getMaster]
    list [um [$m getWidth]] [um [$m getHeight]]
}

# Standard-cell area as placement will first see it: every flop counted as its scan twin.
proc clinker::fp::areas {} {
    set twin {}
    foreach pair [setting TECH_SCAN_MAP ""] {
        lassign [split $pair :] flop scan
        dict set twin $flop $scan
    }
    set db [ord::get_db]
    set cells 0.0
    set macros 0.0
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        set m [$inst getMaster]
        set a [expr {[um [$m getWidth]] * [um [$m getHeight]]}]
        if {[$m isBlock]} { set macros [expr {$macros + $a}]; continue }
        if {[dict exists $twin [$m getName]]} {
            set s [$db findMaster [dict get $twin [$m getName]]]
            set a [expr {[um [$s getWidth]] * [um [$s getHeight]]}]
            incr flops
        }
        set cells [expr {$cells + $a}]
    }
    list $cells $macros $flops
}

# Core size from the starting utilization:
#   util = (cell area with scan flops + macro area) / (core area - keep-out)
# at the aspect width:height, rounded out to whole sites and rows.
proc clinker::fp::outline {} {
    variable site_w
    variable row_h
    set util   [setting FP_UTIL 0.62]
    set aspect [setting FP_ASPECT 1.3]
    set keep   [setting FP_KEEPOUT 300]
    set space  [setting FP_CORE_SPACE 20]
    lassign [areas] cells macros flops
    set core [expr {($cells + $macros) / $util + $keep * $keep}]
    set w [expr {ceil(sqrt($core * $aspect) / $site_w) * $site_w}]
    set h [expr {ceil(($core / $w) / $row_h) * $row_h}]
    set sx [expr {ceil($space / $site_w) * $site_w}]
    set sy [expr {ceil($space / $row_h) * $row_h}]
    set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $sx $sy [expr {$sx + $w}] [expr {$sy + $h}]]
    set ::env(DIE_AREA)  [format "%.3f %.3f %.3f %.3f" 0 0 [expr {2 * $sx + $w}] [expr {2 * $sy + $h}]]
    set used [expr {($cells + $macros) / ($w * $h - $keep * $keep)}]
    puts [format "floorplan: cells %.0f um2 (%d flops as scan twins), macros %.0f um2" $cells $flops $macros]
    puts [format "floorplan: core %.2f x %.2f um (aspect %.3f), utilization %.1f%% of the core less the keep-out" \
              $w $h [expr {$w / $h}] [expr {100 * $used}]]
    puts "floorplan: DIE_AREA $::env(DIE_AREA)  CORE_AREA $::env(CORE_AREA)"
}

# The core as the rows cover it (whole rows, before any are cut): the keep-out and
# the macro rows align to what cells can use.
proc clinker::fp::core {} {
    set rows [[ord::get_db_block] getRows]
    set xs {}; set ys {}; set xe {}; set ye {}
    foreach row $rows {
        set b [$row getBBox]
        lappend xs [$b xMin]; lappend ys [$b yMin]; lappend xe [$b xMax]; lappend ye [$b yMax]
    }
    list [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] \
         [um [tcl::mathfunc::max {*}$xe]] [um [tcl::mathfunc::max {*}$ye]]
}

proc clinker::fp::keepout_box {} {
    set keep [setting FP_KEEPOUT 300]
    lassign [core] lx ly ux uy
    list [expr {$ux - $keep}] [expr {$uy - $keep}] $ux $uy
}

# No cells, no macros and no Metal1-Metal5 wiring in the keep-out; TopMetal1 and
# TopMetal2 may cross it.
proc clinker::fp::keepout {} {
    set block [ord::get_db_block]
    lassign [keepout_box] lx ly ux uy
    set b [odb::dbBlockage_create $block [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]]
    puts "floorplan: keep-out $lx $ly $ux $uy: placement blockage and obstructions on Metal1-Metal5"
    set tech [[ord::get_db] getTech]
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $name] [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    }
}

proc clinker::fp::row_width {patterns gap} {
    set w 0.0
    foreach p $patterns { set w [expr {$w + [lindex [size [find_macro $p]] 0] + $gap}] }
    expr {$w - $gap}
}

proc clinker::fp::put {inst x y orient} {
    variable site_w
    set x [snap $x $site_w]
    set y [snap $y 0.01]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    # setLocation places the lower-left of the oriented box
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-40s %-2s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# The rows, west to east. Returns the arrangement used.
proc clinker::fp::place_macros {} {
    variable row_h
    set gap     [setting FP_GAP 15]
    set channel [setting FP_WEST_CHANNEL 80]
    set keep    [setting FP_KEEPOUT 300]
    lassign [core] lx ly ux uy
    set width [expr {$ux - $lx}]
    set rows [rows]

    # Fit check: row N must leave the keep-out free, rows M0/M1 start after the west
    # channel, row S runs along the south edge.
    set need_n [expr {[row_width [dict get $rows N] $gap] + $gap + $keep}]
    set need_m [expr {$channel + max([row_width [dict get $rows M0] $gap], [row_width [dict get $rows M1] $gap])}]
    set need_s [row_width [dict get $rows S] $gap]
    if {$need_n > $width} { error "floorplan: row N needs $need_n um with the keep-out, the core is $width um wide" }
    set arrangement rows
    set east {}
    if {$need_s > $width} {
        # u_outbuf to the east edge, just below the keep-out
        dict set rows S [lrange [dict get $rows S] 0 end-1]
        lappend east outbuf
        set arrangement "outbuf east"
    }
    if {$need_m > $width} {
        # the LLR stores to the east ends of their engines' bands
        dict set rows M0 [lrange [dict get $rows M0] 0 end-1]
        dict set rows M1 [lrange [dict get $rows M1] 0 end-1]
        lappend east llr
        set arrangement "[expr {$arrangement eq {rows} ? {} : "$arrangement, "}]llr east"
    }
    puts [format "floorplan: core %.1f um wide; rows need N %.1f, M %.1f, S %.1f: arrangement '%s'" \
              $width $need_n $need_m $need_s $arrangement]

    # Heights: N at the north edge, S at the south edge, M0 on M1 back to back in the middle.
    set mid [expr {($ly + $uy) / 2.0}]
    set mid [expr {$ly + round(($mid - $ly) / $row_h) * $row_h}]
    set placed {}
    foreach {row x0 orient} [list N $lx R0 M0 [expr {$lx + $channel}] MX M1 [expr {$lx + $channel}] R0 S $lx MX] {
        set x $x0
        foreach p [dict get $rows $row] {
            set inst [find_macro $p]
            lassign [size $inst] w h
            switch $row {
                N  { set y [expr {$uy - $h}] }
                M0 { set y $mid }
                M1 { set y [expr {$mid - $h}] }
                S  { set y $ly }
            }
            put $inst $x $y $orient
            lappend placed $row $inst
            set x [expr {$x + $w + $gap}]
        }
    }
    if {"outbuf" in $east} {
        set inst [find_macro *u_outbuf.u_mem]
        lassign [size $inst] w h
        put $inst [expr {$ux - $w}] [expr {$uy - $keep - $gap - $h}] R0
        lappend placed E $inst
    }
    if {"llr" in $east} {
        set m0 [find_macro *u_engine0.u_sample0.u_mem]
        set top0 [expr {[um [[$m0 getBBox] yMax]]}]
        set inst [find_macro *u_engine0.u_llr.u_mem]
        lassign [size $inst] w h
        put $inst [expr {$ux - $w}] [expr {$top0 + $gap}] MX
        lappend placed E $inst
        set m1 [find_macro *u_engine1.u_sample0.u_mem]
        set bot1 [expr {[um [[$m1 getBBox] yMin]]}]
        set inst [find_macro *u_engine1.u_llr.u_mem]
        lassign [size $inst] w h
        put $inst [expr {$ux - $w}] [expr {$bot1 - $gap - $h}] R0
        lappend placed E $inst
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { incr count } }
    if {$count != [llength $placed] / 2} { error "floorplan: placed [expr {[llength $placed] / 2}] of $count macros" }
    return $arrangement
}

# No standard cells in the gaps between macros of a row: rows there are too short
# for useful logic and crowd the stores' pins.
proc clinker::fp::channel_blockages {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend boxes [$inst getBBox] }
    }
    set count 0
    foreach a $boxes {
        foreach b $boxes {
            if {[$b xMin] <= [$a xMax] || [$b xMin] - [$a xMax] > [dbu 30]} continue
            set ylo [expr {max([$a yMin], [$b yMin])}]
            set yhi [expr {min([$a yMax], [$b yMax])}]
            if {$yhi <= $ylo} continue
            odb::dbBlockage_create $block [$a xMax] $ylo [$b xMin] $yhi
            incr count
        }
    }
    puts "floorplan: $count placement blockages in the gaps between macros"
}

# One pin on an edge: west/east on Metal3 (horizontal), north/south on Metal2.
proc clinker::fp::pin {name edge pos} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set x0 [um [$die xMin]]; set x1 [um [$die xMax]]
    set y0 [um [$die yMin]]; set y1 [um [$die yMax]]
    switch $edge {
        west  { set layer Metal3; set loc [list $x0 $pos] }
        east  { set layer Metal3; set loc [list $x1 $pos] }
        south { set layer Metal2; set loc [list $pos $y0] }
        north { set layer Metal2; set loc [list $pos $y1] }
    }
    place_pin -pin_name $name -layer $layer -location $loc -pin_size {0.3 0.6} -force_to_die_boundary
}

# Pins stand on a grid of 8 horizontal tracks (3.36 um).
proc clinker::fp::pin_group {names edge center {pitch 3.36}} {
    set n [llength $names]
    set start [expr {$center - ($n - 1) * $pitch / 2.0}]
    set i 0
    foreach name $names {
        pin $name $edge [snap [expr {$start + $i * $pitch}] 0.42]
        incr i
    }
    list $start [expr {$start + ($n - 1) * $pitch}]
}

proc clinker::fp::bus {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
    return $names
}

# Where each port goes and why:
# - west, at the seam of rows M0/M1: the input stream (s_axis_*, fe_clk, fe_rst_n),
#   beside the receiver in the channel west of the landing stores;
# - west, just below it: clk and rst_n, whose trees fan out from the seam into both
#   engine bands; test_mode and scan_en beside them (static, buffered from there);
# - east, in engine 1's band above the output buffer: the output stream (m_axis_*),
#   beside the transmitter;
# - scan chains run west to east in stripes, scan_in on the west and scan_out on the
#   east at each stripe's height (chain 15, the front end's, stays on the west).
# North and south edges are macro rows; nothing goes there or in the keep-out.
proc clinker::fp::place_pins {fe_chains} {
    lassign [core] lx ly ux uy
    set keep [setting FP_KEEPOUT 300]
    # the bands, from the macros as placed
    set mid        [um [[[find_macro *u_landing0.u_mem] getBBox] yMin]]
    set m1_bottom  [um [[[find_macro *u_landing1.u_mem] getBBox] yMin]]
    set n_band_top [um [[[find_macro *u_engine0.u_metric0.u_mem] getBBox] yMin]]
    set s_band_bot [um [[[find_macro *u_engine1.u_metric0.u_mem] getBBox] yMax]]

    set s_axis [concat [list "scan_in\[[lindex $fe_chains 0]\]" fe_rst_n fe_clk] [bus s_axis_tdata 32] \
                    {s_axis_tvalid s_axis_tlast s_axis_tready} [list "scan_out\[[lindex $fe_chains 0]\]"]]
    lassign [pin_group $s_axis west $mid] lo hi
    pin_group {scan_en test_mode rst_n clk} west [expr {$lo - 4 * 3.36}]

    set m_axis [concat [bus m_axis_tdata 32] {m_axis_tvalid m_axis_tlast m_axis_tready}]
    lassign [pin_group $m_axis east [expr {($s_band_bot + $m1_bottom) / 2.0}]] mlo mhi

    # clock-domain chains: stripes over the engine bands, evenly
    set chains [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {*}$fe_chains]
    set n [llength $chains]
    set top [expr {min($n_band_top, $uy - $keep - 20)}]
    set i 0
    foreach c $chains {
        set y [expr {$s_band_bot + ($top - $s_band_bot) * ($i + 0.5) / $n}]
        # west: keep clear of the stream group
        set yw $y
        if {$yw > $lo - 20 * 3.36 && $yw < $hi + 10} { set yw [expr {$yw < $mid ? $lo - 20 * 3.36 - $i : $hi + 10 + $i}] }
        pin "scan_in\[$c\]" west [snap $yw 0.42]
        set ye $y
        if {$ye > $mlo - 10 && $ye < $mhi + 10} { set ye [expr {$ye < ($mlo + $mhi) / 2 ? $mlo - 10 - $i : $mhi + 10 + $i}] }
        pin "scan_out\[$c\]" east [snap $ye 0.42]
        incr i
    }
    set unplaced {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set bpins [$bterm getBPins]
        if {![llength $bpins] || [lsearch {PLACED FIRM LOCKED COVER} [[lindex $bpins 0] getPlacementStatus]] < 0} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} { error "floorplan: pins left unplaced: $unplaced" }
    puts "floorplan: [llength [[ord::get_db_block] getBTerms]] pins placed (west: stream in, clocks, resets, test; east: stream out, scan out)"
}
