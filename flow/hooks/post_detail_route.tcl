# POST_DETAIL_ROUTE_TCL: the SRAM clock leads set once more on extracted wires;
# the estimates of the global routes misjudge the long trunks by up to 0.1 ns.
source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::trim $::env(SRAM_LEAD) 0.04 routed
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead_route.txt
