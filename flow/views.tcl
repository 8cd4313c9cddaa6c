# Hand-off views of the final layout at one corner, one session a corner: with
# several corners loaded, the fast view takes the slow corner's clock-to-output.
#   IN_DB, SDC, CORNER, LIBS (standard cells first), RCX (extraction rules),
#   CAP_SCALE, CLINKER_FLOW, OUT (folder); LEF names the abstract to write, in
#   one of the sessions.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)

# The driving cells name the slow library, which would count into every arc of
# the fast and typical views: the views are written without them.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]

# The extraction rules are nominal: the corner's capacitance is theirs times
# CAP_SCALE, as sign-off takes it.
set spef $::env(OUT)/clinker_tic_$::env(CORNER).spef
extract_parasitics -ext_model_file $::env(RCX)
write_spef $spef.nominal
exec python3 $::env(CLINKER_FLOW)/scale_spef.py $spef.nominal $spef $::env(CAP_SCALE)
file delete $spef.nominal
read_spef $spef

# the model counts the clocks' source latency in; the block's user gives its own
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name clinker_tic_$::env(CORNER) $::env(OUT)/clinker_tic_$::env(CORNER).lib
if {[info exists ::env(LEF)] && $::env(LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
}
report_worst_slack -max > $::env(OUT)/clinker_tic_$::env(CORNER).slack.rpt
report_worst_slack -min >> $::env(OUT)/clinker_tic_$::env(CORNER).slack.rpt
