# parasitics of a routed database by the kit's extraction rules
read_db $::env(IN_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
