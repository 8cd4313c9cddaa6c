# POST_FINAL_REPORT_TCL: the SRAM clock leads on extracted wires, scaled as
# sign-off scales them at the slow corner.
source $::env(CLINKER_FLOW)/cts.tcl
clinker::cts::extracted_parasitics
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead_final.txt
