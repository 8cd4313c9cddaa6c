# POST_GLOBAL_PLACE_TCL: release the SRAM DOUT registers to legalization, then
# stitch the scan chains by place, now that the flops have one; repair and
# detailed placement then size, buffer and legalize what it added.
clinker::place::release_sram_registers
source $::env(CLINKER_FLOW)/scan.tcl
clinker::scan::stitch
estimate_parasitics -placement
