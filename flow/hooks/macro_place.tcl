# MACRO_PLACEMENT_TCL
# the macros end FIRM, so the stock macro placer that runs after this has
# nothing to move

source $::env(CLINKER_FLOW)/floorplan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set gap     [clinker::fp::setting FP_GAP 15]
set channel [clinker::fp::setting FP_CHANNEL 80]
set keep    [clinker::fp::setting FP_KEEPOUT 300]
lassign [clinker::fp::core] lx ly ux uy

# keep-out
lassign [clinker::fp::keepout_box] kx ky kx1 ky1
odb::dbBlockage_create $block [clinker::fp::dbu $kx] [clinker::fp::dbu $ky] [clinker::fp::dbu $kx1] [clinker::fp::dbu $ky1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [clinker::fp::dbu $kx] [clinker::fp::dbu $ky] [clinker::fp::dbu $kx1] [clinker::fp::dbu $ky1]
}
puts "floorplan: keep-out $kx $ky $kx1 $ky1: placement blockage and obstructions on Metal1-Metal5"

# macros
# Each SRAM has all its pins on the bottom edge, and is turned so that they face
# the logic it feeds: the landing stores (north row, R0) face the receiver and
# dispatch, the sample and LLR stores (middle row, R0) face the engine's datapath,
# the metric stores (south row, MX) face the recursions, and the output buffer
# (east edge, R0) faces the transmitter.
set north  [lmap name {u_landing0 u_landing1} { clinker::fp::macro *$name.u_mem }]
set middle [lmap name {u_sample0 u_sample1 u_llr} { clinker::fp::macro *u_engine0.$name.u_mem }]
set south  [lmap name {u_metric0 u_metric1 u_metric2} { clinker::fp::macro *u_engine0.$name.u_mem }]
set outbuf [clinker::fp::macro *u_outbuf.u_mem]

# fit
# The metric stores hold one 192-bit word, so they stay in one row. On a narrow
# core their gaps shrink to 4 um, enough for the cut rows and the macro grid's halo.
set width [expr {$ux - $lx}]
set south_gap $gap
set spare [expr {$width - [clinker::fp::row_width $south 0]}]
if {$spare < 2 * $gap} { set south_gap [expr {floor($spare / 2 / 0.48) * 0.48}] }
if {$south_gap < 4} { error "floorplan: the south row needs [clinker::fp::row_width $south 4] um, the core is $width um wide" }
set north_end [expr {$lx + [clinker::fp::row_width $north $gap]}]
if {$north_end + $gap > $kx} { error "floorplan: the north row ends at $north_end um, into the keep-out at $kx" }
set middle_end [expr {$lx + $channel + [clinker::fp::row_width $middle $channel]}]
if {$middle_end + $channel > $ux} { error "floorplan: the middle row ends at $middle_end um, no east channel" }
puts [format "floorplan: core %.1f um wide; rows need north %.1f (keep-out at %.1f), middle %.1f with channels, south %.1f" \
          $width [expr {$north_end - $lx + $gap}] [expr {$kx - $lx}] [expr {$middle_end - $lx + $channel}] [clinker::fp::row_width $south $south_gap]]

# north row, flush with the north edge
set x $lx
foreach inst $north {
    clinker::fp::put $inst $x [expr {$uy - [clinker::fp::height $inst]}] R0
    set x [expr {$x + [clinker::fp::width $inst] + $gap}]
}

# south row, flush with the south edge
set x $lx
foreach inst $south {
    clinker::fp::put $inst $x $ly MX
    set x [expr {$x + [clinker::fp::width $inst] + $south_gap}]
}

# output buffer in the east edge under the keep-out
set outbuf_y [expr {$ky - $gap - [clinker::fp::height $outbuf]}]
clinker::fp::put $outbuf [expr {$ux - [clinker::fp::width $outbuf]}] $outbuf_y R0

# Middle row: pin edges level, on a row boundary, one channel below the output
# buffer, which leaves the engine most of the core south of it. Its stores stand
# a channel apart, because the sample stores' write data comes from the dispatch
# side across the row.
set tallest [tcl::mathfunc::max {*}[lmap inst $middle { clinker::fp::height $inst }]]
set middle_y [expr {$ly + floor(($outbuf_y - $channel - $tallest - $ly) / 3.78) * 3.78}]
set x [expr {$lx + $channel}]
foreach inst $middle {
    clinker::fp::put $inst $x $middle_y R0
    set x [expr {$x + [clinker::fp::width $inst] + $channel}]
}
set south_top [tcl::mathfunc::max {*}[lmap inst $south { clinker::fp::top $inst }]]
set north_bottom [tcl::mathfunc::min {*}[lmap inst $north { clinker::fp::bottom $inst }]]
set middle_top [tcl::mathfunc::max {*}[lmap inst $middle { clinker::fp::top $inst }]]
puts [format "floorplan: bands: engine %.1f um high, front end %.1f um high" \
          [expr {$middle_y - $south_top}] [expr {$north_bottom - $middle_top}]]
if {$north_bottom - $middle_top < 2 * $channel} { error "floorplan: the front-end band under the north row is too low" }

set count 0
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { incr count } }
if {$count != 9} { error "floorplan: $count macros in the netlist, the floorplan places 9" }

# No cells in the gaps of 30 um or less between macros of a row: rows there are
# too short for useful logic and crowd the stores' pins. Wider gaps get soft
# blockages, since the placer would fill them and leave the routes across the
# row no room at their mouths.
set boxes [lmap inst [concat $north $middle $south] { $inst getBBox }]
set hard 0
set soft 0
foreach a $boxes {
    foreach b $boxes {
        if {[$b xMin] <= [$a xMax] || [$b xMin] - [$a xMax] > [clinker::fp::dbu [expr {2 * $channel}]]} continue
        set ylo [expr {max([$a yMin], [$b yMin])}]
        set yhi [expr {min([$a yMax], [$b yMax])}]
        if {$yhi <= $ylo} continue
        set blockage [odb::dbBlockage_create $block [$a xMax] $ylo [$b xMin] $yhi]
        if {[$b xMin] - [$a xMax] > [clinker::fp::dbu 30]} {
            $blockage setSoft
            incr soft
        } else {
            incr hard
        }
    }
}
puts "floorplan: $hard placement blockages and $soft soft ones in the gaps between macros"

# pins
# West, in the front-end band: the input stream with fe_clk, fe_rst_n and the
# front end's scan chain; clk, rst_n, test_mode and scan_en just below it.
set fe_chains $::env(SCAN_FE_CHAINS)
set fe_chain [lindex $fe_chains 0]
set s_axis [concat "scan_in\[$fe_chain\]" fe_rst_n fe_clk [clinker::fp::bus s_axis_tdata 32] \
                s_axis_tvalid s_axis_tlast s_axis_tready "scan_out\[$fe_chain\]"]
lassign [clinker::fp::pin_group $s_axis west [expr {($middle_top + $north_bottom) / 2}]] s_lo s_hi
clinker::fp::pin_group {scan_en test_mode rst_n clk} west [expr {$s_lo - 4 * 3.36}]

# east, under the output buffer, where the transmitter sits
set m_axis [concat [clinker::fp::bus m_axis_tdata 32] m_axis_tvalid m_axis_tlast m_axis_tready]
lassign [clinker::fp::pin_group $m_axis east [expr {$outbuf_y - $channel}]] m_lo m_hi

# Core scan chains run west to east in stripes over the core, each clear of the
# stream groups and of the keep-out.
set chains [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {*}$fe_chains]
set n [llength $chains]
set top [expr {min($north_bottom, $ky - 20)}]
set i 0
foreach c $chains {
    set y [expr {$south_top + ($top - $south_top) * ($i + 0.5) / $n}]
    set y_west $y
    if {$y_west > $s_lo - 20 * 3.36 && $y_west < $s_hi + 10} {
        set y_west [expr {$y_west < ($s_lo + $s_hi) / 2 ? $s_lo - 20 * 3.36 - $i : $s_hi + 10 + $i}]
    }
    set y_east $y
    if {$y_east > $m_lo - 10 && $y_east < $m_hi + 10} {
        set y_east [expr {$y_east < ($m_lo + $m_hi) / 2 ? $m_lo - 10 - $i : $m_hi + 10 + $i}]
    }
    clinker::fp::pin "scan_in\[$c\]" west [clinker::fp::snap $y_west 0.42]
    clinker::fp::pin "scan_out\[$c\]" east [clinker::fp::snap $y_east 0.42]
    incr i
}

set unplaced {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} { error "floorplan: pins left unplaced: $unplaced" }
puts "floorplan: [llength [$block getBTerms]] pins placed"
