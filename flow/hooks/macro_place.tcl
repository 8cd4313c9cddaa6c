# MACRO_PLACEMENT_TCL: keep-out, macro rows, channel blockages and pins. The macros
# end FIRM, so the stock macro placer that runs after this hook has nothing to move.
source $::env(CLINKER_FLOW)/floorplan.tcl
clinker::fp::keepout
set arrangement [clinker::fp::place_macros]
clinker::fp::channel_blockages
clinker::fp::place_pins $::env(SCAN_FE_CHAINS)
puts "floorplan: macro arrangement: $arrangement"
