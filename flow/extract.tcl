foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX)
write_spef $::env(OUT)
