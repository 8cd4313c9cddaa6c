# A hardened block's boundary: each signal input drives one buffer at its pin,
# and each output is driven by one buffer at its pin, sized for the parent's net.
# The block's timing model lumps whatever lies between a pin and the first or
# last cell inside; with the buffers at the pins that is the core's margin and a
# row or two, 12 to 20 um of wire, so the parent timed with the model agrees with
# the flat design. The buffers are placed before the global placer runs, held
# FIRM and kept from repair (dont_touch, with the nets between them and the
# pins); hold repair puts its delay cells behind the input buffers.
#
# BOUNDARY_INPUT_CELL   the input buffer
# BOUNDARY_OUTPUT_CELLS pattern:cell pairs, the first whose pattern matches an
#                       output's name gives its buffer

namespace eval clinker::boundary {
    # rows under the pin edge that the buffers take (read by the placement's
    # port registers, which go below them)
    variable rows 0
}

# the clock ports, which the clock tree drives
proc clinker::boundary::clock_ports {} {
    set names {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend names [get_full_name $source] }
    }
    return $names
}

proc clinker::boundary::output_cell {name} {
    foreach pair $::env(BOUNDARY_OUTPUT_CELLS) {
        set cut [string last : $pair]
        if {[string match [string range $pair 0 $cut-1] $name]} { return [string range $pair $cut+1 end] }
    }
    error "boundary: no cell in BOUNDARY_OUTPUT_CELLS for $name"
}

# The buffer that a boundary pin already has, or "": the one cell on the port's
# net, a buffer held at the pin and kept from repair.
proc clinker::boundary::buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return "" }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { return "" }
    set inst [[lindex $iterms 0] getInst]
    if {![$inst isDoNotTouch] || [$inst getPlacementStatus] ne "FIRM"} { return "" }
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} { return "" }
    return $inst
}

# The net inside a boundary buffer (behind an input's, ahead of an output's), or
# the port's own net where the pin has none.
proc clinker::boundary::inside_net {bterm} {
    set inst [buffer_of $bterm]
    if {$inst eq ""} { return [$bterm getNet] }
    set pin [expr {[$bterm getIoType] eq "INPUT" ? "X" : "A"}]
    return [[$inst findITerm $pin] getNet]
}

proc clinker::boundary::isolate {} {
    variable rows
    set block [ord::get_db_block]
    set db [ord::get_db]
    set clocks [clock_ports]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_w [$site getWidth]
    set row_h [$site getHeight]
    set input_master [$db findMaster $::env(BOUNDARY_INPUT_CELL)]
    if {$input_master eq "NULL"} { error "boundary: no cell $::env(BOUNDARY_INPUT_CELL)" }

    set made {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] ne "SIGNAL" || $name in $clocks} continue
        set kind [$bterm getIoType]
        if {$kind ni {INPUT OUTPUT}} continue
        if {![llength [$bterm getBPins]]} { error "boundary: $name has no pin" }
        if {[buffer_of $bterm] ne ""} continue
        set port_net [$bterm getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block "boundary_port_net_[llength $made]"]
            $bterm connect $port_net
        }
        if {$kind eq "INPUT"} {
            set master $input_master
        } else {
            set master [$db findMaster [output_cell $name]]
            if {$master eq "NULL"} { error "boundary: no cell [output_cell $name] for $name" }
        }
        set index [llength $made]
        set inst [odb::dbInst_create $block $master "boundary_buf_$index"]
        set inside [odb::dbNet_create $block "boundary_net_$index"]
        # every cell pin on the port's net moves inside
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inside
        }
        if {$kind eq "INPUT"} {
            [$inst findITerm A] connect $port_net
            [$inst findITerm X] connect $inside
        } else {
            [$inst findITerm A] connect $inside
            [$inst findITerm X] connect $port_net
        }
        lappend made [list $inst $bterm]
    }
    global_connect

    # At each pin on the nearest core edge, in as many rows as the pins' pitch
    # needs; along an east or west edge, in the row at the pin's height.
    set occupied {}
    set placed {}
    foreach item $made {
        lassign $item inst bterm
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        set gaps [list N [expr {abs($py - [$core yMax])}] S [expr {abs($py - [$core yMin])}] \
                      E [expr {abs($px - [$core xMax])}] W [expr {abs($px - [$core xMin])}]]
        set edge [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
        lappend placed [list $inst $edge $px $py]
    }
    set orients {}
    foreach row [$block getRows] { dict set orients [[$row getBBox] yMin] [$row getOrient] }
    set deepest 0
    foreach item [lsort -integer -index 2 [lsort -integer -index 3 $placed]] {
        lassign $item inst edge px py
        set w [[$inst getMaster] getWidth]
        switch $edge {
            N - S {
                set x [expr {[$core xMin] + (($px - $w / 2 - [$core xMin]) / $site_w) * $site_w}]
                set x [expr {min(max($x, [$core xMin]), [$core xMax] - $w)}]
                for {set depth 0} {1} {incr depth} {
                    set y [expr {$edge eq "N" ? [$core yMax] - ($depth + 1) * $row_h : [$core yMin] + $depth * $row_h}]
                    if {![dict exists $occupied $edge,$depth] || [dict get $occupied $edge,$depth] <= $x} break
                }
                dict set occupied $edge,$depth [expr {$x + $w}]
            }
            E - W {
                set depth [expr {($py - [$core yMin]) / $row_h}]
                set y [expr {[$core yMin] + $depth * $row_h}]
                set key $edge,$depth
                set from [expr {[dict exists $occupied $key] ? [dict get $occupied $key] : 0}]
                set x [expr {$edge eq "W" ? [$core xMin] + $from : [$core xMax] - $from - $w}]
                dict set occupied $key [expr {$from + $w}]
                set depth 0
            }
        }
        set deepest [expr {max($deepest, $depth + 1)}]
        if {![dict exists $orients $y]} { error "boundary: no row at y $y for [$inst getName]" }
        $inst setOrient [dict get $orients $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
    # the nets between the buffers and the pins stay as they are
    foreach item $made {
        lassign $item inst bterm
        [$bterm getNet] setDoNotTouch 1
    }
    set rows $deepest
    set inputs [llength [lsearch -all -index 1 -exact [lmap item $made { list [lindex $item 0] [[lindex $item 1] getIoType] }] INPUT]]
    puts "boundary: [llength $made] buffers at their pins ($inputs inputs, [expr {[llength $made] - $inputs}] outputs), in $deepest rows under the pin edge"
}

# Buffer and pin apart by more than the rows they take: a check on the database.
proc clinker::boundary::report {file} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set fh [open $file w]
    set worst 0
    set count 0
    foreach bterm [$block getBTerms] {
        set inst [buffer_of $bterm]
        if {$inst eq ""} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set cell [$inst getBBox]
        set dx [expr {max(0, max([$cell xMin] - [$box xMax], [$box xMin] - [$cell xMax]))}]
        set dy [expr {max(0, max([$cell yMin] - [$box yMax], [$box yMin] - [$cell yMax]))}]
        set d [expr {($dx + $dy) / double($unit)}]
        set worst [expr {max($worst, $d)}]
        puts $fh [format "%-24s %-14s %8.2f um" [$bterm getName] [[$inst getMaster] getName] $d]
        incr count
    }
    close $fh
    puts [format "boundary: %d pins with a buffer, farthest %.2f um from its pin" $count $worst]
}

# The parent's side of a hardened block's boundary: each block input is driven by
# a buffer at its pin, and each block output drives one buffer at its pin, so that
# the block's timing model sees a stub of 10 to 23 um on every pin, whatever the
# parent's net. The buffers stand in the rows outside the block's edge, held and
# kept from repair with the stubs; the clock pins and pins held at a constant are
# left alone.
#
# BOUNDARY_BLOCKS            the hardened blocks' masters
# BOUNDARY_BLOCK_INPUT_CELL  the buffer that drives a block input
# BOUNDARY_BLOCK_OUTPUT_CELL the buffer that a block output drives
# MACRO_CLOCK_PINS           pins left to the clock tree
# BOUNDARY_BLOCK_SKIP        pins left to the parent's own trees (the scan enable)
proc clinker::boundary::isolate_blocks {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters {}
    foreach {kind name} [list in $::env(BOUNDARY_BLOCK_INPUT_CELL) out $::env(BOUNDARY_BLOCK_OUTPUT_CELL)] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "boundary: no cell $name" }
        dict set masters $kind $master
    }
    set clock_pins [expr {[info exists ::env(MACRO_CLOCK_PINS)] ? $::env(MACRO_CLOCK_PINS) : {}}]
    set skip [expr {[info exists ::env(BOUNDARY_BLOCK_SKIP)] ? $::env(BOUNDARY_BLOCK_SKIP) : {}}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_w [$site getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
    }
    set rows [lsort -integer -index 0 $rows]
    set row_h [$site getHeight]
    set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]

    set made 0
    set skipped 0
    set occupied {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ni $::env(BOUNDARY_BLOCKS)} continue
        set items {}
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {$name in $clock_pins || $name in $skip} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            # a pin held at a constant: its net's driver has no input
            if {[$iterm isInputSignal]} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" && ![llength [$net getBTerms]]} { incr skipped; continue }
                if {$driver ne "NULL"} {
                    set inputs [lmap it [[$driver getInst] getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
                    if {![llength $inputs] && ![[[$driver getInst] getMaster] isBlock]} { incr skipped; continue }
                }
            }
            lappend items $iterm
        }
        if {![llength $items]} continue
        set ibox [$inst getBBox]
        foreach iterm [lsort -command [list apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}] $items] {
            set net [$iterm getNet]
            set input [$iterm isInputSignal]
            set buf [odb::dbInst_create $block [dict get $masters [expr {$input ? "in" : "out"}]] "block_buf_$made"]
            set stub [odb::dbNet_create $block "block_stub_$made"]
            $iterm disconnect
            $iterm connect $stub
            if {$input} {
                [$buf findITerm A] connect $net
                [$buf findITerm X] connect $stub
            } else {
                [$buf findITerm A] connect $stub
                [$buf findITerm X] connect $net
            }
            $stub setDoNotTouch 1
            # the row outside the pin's edge, the nearest free place along it
            set pbox [$iterm getBBox]
            set px [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
            set w [[$buf getMaster] getWidth]
            set north [expr {[$ibox yMax] - [$pbox yMax] <= [$pbox yMin] - [$ibox yMin]}]
            set candidates [lmap row $rows {
                lassign $row y
                expr {($north && $y >= [$ibox yMax]) || (!$north && $y + $row_h <= [$ibox yMin]) ? $row : [continue]}
            }]
            if {!$north} { set candidates [lreverse $candidates] }
            set placed 0
            foreach row $candidates {
                lassign $row y x0 x1 orient
                set x [expr {$x0 + (($px - $w / 2 - $x0) / $site_w) * $site_w}]
                if {$x < $x0 || $x + $w > $x1} continue
                set key $y
                if {[dict exists $occupied $key] && [dict get $occupied $key] > $x} continue
                set clash 0
                foreach m $macros {
                    if {$x < [$m xMax] && $x + $w > [$m xMin] && $y < [$m yMax] && $y + $row_h > [$m yMin]} { set clash 1; break }
                }
                if {$clash} continue
                dict set occupied $key [expr {$x + $w}]
                $buf setOrient $orient
                $buf setLocation $x $y
                set placed 1
                break
            }
            if {!$placed} { error "boundary: no row outside [$inst getName] for [[$iterm getMTerm] getName]" }
            $buf setPlacementStatus FIRM
            $buf setDoNotTouch 1
            incr made
        }
    }
    global_connect
    puts "boundary: $made buffers at the hardened blocks' pins, $skipped pins held at a constant left alone"
}
