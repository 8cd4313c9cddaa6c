# PRE_REPAIR_TIMING_POST_PLACE_TCL
if {[info exists ::env(PNR_HOOK_SETTINGS)] && [file exists $::env(PNR_HOOK_SETTINGS)]} {
  source $::env(PNR_HOOK_SETTINGS)
}

# the timing repair after placement sees the built tree's loss, register by register
source $::env(CLINKER_FLOW)/place.tcl
# ... and the SRAM DOUT registers keep their legal places from here on (flow/place.tcl)
if {[info exists ::env(SRAM_REG_FIXED)] && $::env(SRAM_REG_FIXED) eq "1"} {
    clinker::place::fix_sram_registers
}
estimate_parasitics -placement
clinker::place::clock_estimate clk $::env(RESULTS_DIR)/clock_estimate.sdc

# At the top, each engine's clock pin carries the slow corner's insertion as ideal
# latency until the tree is built, so at the fast corner the engines' outputs look
# up to 2 ns early. Placement repairs setup alone there (run H3: 587 of the top's
# 656 hold cells were on those outputs and held by 0.16 ns or more on the built
# tree), and the repair after the tree mends hold.
if {[info exists ::env(MACRO_LEADS)] && $::env(MACRO_LEADS) ne "" && [info commands ::repair_timing_placed] eq ""} {
    rename ::repair_timing ::repair_timing_placed
    proc ::repair_timing {args} { ::repair_timing_placed -setup {*}$args }
}
