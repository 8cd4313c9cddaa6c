# PRE_REPAIR_TIMING_POST_PLACE_TCL
if {[info exists ::env(PNR_HOOK_SETTINGS)] && [file exists $::env(PNR_HOOK_SETTINGS)]} {
  source $::env(PNR_HOOK_SETTINGS)
}

# the timing repair after placement sees the built tree's loss, register by register
source $::env(CLINKER_FLOW)/place.tcl
estimate_parasitics -placement
clinker::place::clock_estimate clk $::env(RESULTS_DIR)/clock_estimate.sdc
