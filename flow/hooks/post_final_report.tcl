# POST_FINAL_REPORT_TCL: the SRAM clock leads on extracted wires.
source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead_final.txt
