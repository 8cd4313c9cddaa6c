# PRE_CTS_TCL
if {[info exists ::env(PNR_HOOK_SETTINGS)] && [file exists $::env(PNR_HOOK_SETTINGS)]} {
  source $::env(PNR_HOOK_SETTINGS)
}
# timing repair after the tree keeps to failing paths, as on global routes
if {[info exists ::env(PNR_HOOK_ROUTE_REPAIR)] && [file exists $::env(PNR_HOOK_ROUTE_REPAIR)]} {
  source $::env(PNR_HOOK_ROUTE_REPAIR)
}
source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::detach_srams
source $::env(CLINKER_FLOW)/scan.tcl
clinker::scan::enable_tree
