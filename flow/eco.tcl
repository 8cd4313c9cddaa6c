define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC)
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_HOOK_SETTINGS)] && [file exists $::env(PNR_HOOK_SETTINGS)]} {
    source $::env(PNR_HOOK_SETTINGS)
}
source $::env(CLINKER_FLOW)/cts.tcl

# Repair only where an end or a limit fails, so that a clean route comes
# through unchanged.
clinker::cts::extracted_parasitics [list slow $::env(CLINKER_CAP_SCALE) fast $::env(CLINKER_CAP_SCALE_FAST)]
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
puts [format "eco: worst setup slack %.3f ns, hold %.3f ns, %d limits broken" $setup $hold $limits]
if {$setup < 0 || $hold < 0 || $limits} {
    global_route -start_incremental
    if {$limits} { repair_design }
    if {$setup < 0} { repair_timing -setup }
    if {$hold < 0} { repair_timing -hold }
    detailed_placement
    global_route -end_incremental
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}

# SRAM clock leads
# The targets check read two leads of run R8a 8 and 13 ps off this extraction:
# a pin counts as set only within 0.03 ns of the aim, 20 ps inside the band.
set best [clinker::cts::settle $::env(SRAM_LEAD) 0.03 $::env(ROUNDS)]
puts "eco: $best is the best round"
set fh [open [file join $::env(ROUNDS) best] w]
puts $fh $best
close $fh
