foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)
source $::env(CLINKER_FLOW)/view_constraints.tcl

# parasitics
# The extraction rules are nominal, and the corner takes their capacitance times
# CAP_SCALE, as sign-off does.
set spef $::env(OUT)/clinker_tic_$::env(CORNER).spef
extract_parasitics -ext_model_file $::env(RCX)
write_spef $spef.nominal
exec python3 $::env(CLINKER_FLOW)/scale_spef.py $spef.nominal $spef $::env(CAP_SCALE)
file delete $spef.nominal
read_spef $spef

# timing model
write_timing_model -library_name clinker_tic_$::env(CORNER) $::env(OUT)/clinker_tic_$::env(CORNER).lib
