foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF_FILE)

# the whole die: without -area an offscreen run has no window to size the picture by
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap v [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($v) / $dbu} }]
save_image -area $area -width 1600 $::env(PNG_FILE)
