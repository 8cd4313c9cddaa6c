# POST_DETAIL_ROUTE_TCL
# the global routes misjudge the long clock trunks by up to 0.1 ns, so the
# SRAM clock leads are set once more on extracted wires

source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::trim $::env(SRAM_LEAD) 0.04 routed
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead_route.txt
