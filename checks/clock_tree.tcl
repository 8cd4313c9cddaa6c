foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# every register, clock buffer and clock gate: the cell that drives its clock
# input, its place and its late and early arrival at the slow corner
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*df* $master]} {
        set pins {CLK}
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $master]} {
        set pins {A CLK}
    } elseif {[[$inst getMaster] isBlock]} {
        set pins {A_CLK B_CLK}
    } else continue
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
        set driver [[$iterm getNet] getFirstOutput]
        set parent [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        set name [$inst getName]/$pin
        set found [sta::find_pin $name]
        set late [get_property $found arrival_max_rise]
        set early [get_property $found arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        set clock [get_name [lindex [get_property $found clocks] 0]]
        lassign [$inst getLocation] x y
        puts $out [join [list $name $master $parent $clock $x $y $late $early] \t]
    }
}
close $out
