# POST_FINAL_REPORT_TCL
source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::extracted_parasitics
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead_final.txt
