foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(IN_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
