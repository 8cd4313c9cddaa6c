# POST_GLOBAL_PLACE_TCL
clinker::place::release_sram_registers
source $::env(CLINKER_FLOW)/scan.tcl
clinker::scan::stitch
estimate_parasitics -placement
