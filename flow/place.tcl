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
            # two rows, alternately, to leave the legalizer little to do
            set row [expr {$i % 2}]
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

proc clinker::place::release_sram_registers {} {
    variable held
    foreach flop $held { $flop setPlacementStatus PLACED }
    puts "place: [llength $held] SRAM DOUT registers released to legalization"
    set held {}
}
