# A DEF of a saved database: IN_DB -> OUT_DEF (signoff and OpenROAD read DEF, not this tool's .odb).
read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
