# POST_CTS_TCL
# The pre-tree constraints give each SRAM clock pin its lead as ideal latency,
# which would hide the pins from the tree: drop it before the pins are timed, and
# the same for a partition's clock pin at a top (MACRO_LEADS).
unset_clock_latency [get_pins -quiet {*.u_mem/A_CLK *.u_mem/B_CLK}]
if {[llength [get_pins -quiet {u_gate_mem.u_icg/CLK u_gate.u_icg/CLK}]]} {
    unset_clock_latency [get_pins -quiet {u_gate_mem.u_icg/CLK u_gate.u_icg/CLK u_gate_mem.u_icg/GCLK u_gate.u_icg/GCLK}]
}
if {[info exists ::env(MACRO_LEADS)]} {
    set masters [lmap pair $::env(MACRO_LEADS) { lindex [split $pair :] 0 }]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[clinker::cts::lead_pin $iterm]} { unset_clock_latency [get_pins [$inst getName]/[[$iterm getMTerm] getName]] }
        }
    }
}
set_propagated_clock [all_clocks]
if {[info exists ::env(CTS_UNTANGLE_WINDOW)] && $::env(CTS_UNTANGLE_WINDOW) ne ""} {
    clinker::cts::untangle $::env(CTS_UNTANGLE_WINDOW)
}
clinker::cts::hang_srams $::env(SRAM_LEAD) 0.04
source $::env(CLINKER_FLOW)/scan.tcl
clinker::scan::reorder_by_leaf $::env(RESULTS_DIR)/scan_chains_cts.txt
detailed_placement

# port budgets now follow the tree
set ::clock_tree_built 1
read_sdc $::env(CLINKER_SDC)
estimate_parasitics -placement
clinker::cts::report_lead

repair_timing_helper
detailed_placement
estimate_parasitics -placement
clinker::cts::report_lead $::env(RESULTS_DIR)/sram_lead.txt
report_tns
report_wns
report_worst_slack -min
