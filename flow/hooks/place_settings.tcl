# PRE_GLOBAL_PLACE_TCL
if {[info exists ::env(PNR_HOOK_SETTINGS)] && [file exists $::env(PNR_HOOK_SETTINGS)]} {
  source $::env(PNR_HOOK_SETTINGS)
}
# SRAM DOUT registers next to their pins, held while the placer runs.
source $::env(CLINKER_FLOW)/place.tcl
clinker::place::hold_sram_registers
# A hardened block buffers its own pins, at the pins (flow/boundary.tcl).
if {[info exists ::env(BOUNDARY_INPUT_CELL)] && $::env(BOUNDARY_INPUT_CELL) ne ""} {
    source $::env(CLINKER_FLOW)/boundary.tcl
    clinker::boundary::isolate
}
# A parent buffers its hardened blocks' pins, at the pins.
if {[info exists ::env(BOUNDARY_BLOCK_INPUT_CELL)] && $::env(BOUNDARY_BLOCK_INPUT_CELL) ne ""} {
    source $::env(CLINKER_FLOW)/boundary.tcl
    clinker::boundary::isolate_blocks
}
# ... and the cells that serve only those pins stand at them (flow/place.tcl).
if {[info exists ::env(PLACE_BLOCK_PIN_CELLS)] && $::env(PLACE_BLOCK_PIN_CELLS) eq "1"} {
    clinker::place::hold_block_pin_cells
}
if {[info exists ::env(PLACE_PORT_REGISTERS)] && $::env(PLACE_PORT_REGISTERS) ne ""} {
    clinker::place::hold_port_registers $::env(PLACE_PORT_REGISTERS)
}
