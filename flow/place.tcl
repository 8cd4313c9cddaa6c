# placement procedures
#
#   clinker::place::hold_sram_registers     before global placement: each SRAM DOUT
#       register (the one flop that a DOUT pin feeds) is put next to its pin, on the
#       side the pins face, and held FIRM, so the placer builds the rest round it
#   clinker::place::release_sram_registers  after global placement: back to PLACED,
#       so legalization may nudge them by a row or two
#
# SRAM clock-to-DOUT is 6.4-6.9 ns of a 7.8 ns period: the register must sit within
# 50 um of the pin (plan), which the wirelength-driven placer does not promise.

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
