# POST_GLOBAL_ROUTE_TCL
repair_antennas $::env(TECH_ANTENNA_CELL) -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::trim $::env(SRAM_LEAD) 0.04 global_routing
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead_grt.txt
report_worst_slack -max
report_worst_slack -min
