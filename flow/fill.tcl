define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC)
source $::env(CLINKER_FLOW)/cts.tcl

filler_placement $::env(FILL_CELLS)
check_placement

drt::check_drc -output_file $::env(DRC_REPORT)
set markers [[ord::get_db_block] findMarkerCategory DRC]
puts "eco: [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}] router violations"

clinker::cts::extracted_parasitics
clinker::cts::report_lead $::env(LEAD_REPORT)
write_db $::env(OUT_DB)
