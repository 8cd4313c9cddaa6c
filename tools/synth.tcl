proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

set out     [need SYNTH_OUT]
set reports [file rootname $out]

set_thread_count [need SYNTH_THREADS]

# Standard cells first (their units hold), the macros' views last.
read_liberty [need SYNTH_LIB]
foreach lib [need SYNTH_MACRO_LIBS] { read_liberty $lib }

# With the technology LEF the wire estimate is the process's, not the library's
# wire-load model (which more than doubled a large IHP block).
foreach lef [need SYNTH_LEF] { read_lef $lef }

set fh [open [need SYNTH_DONT_USE]]
set dont_use [lsearch -all -inline -not [split [read $fh] "\n"] ""]
close $fh
set_dont_use $dont_use

# Registers stay as the RTL writes them: none dropped or joined for being constant,
# equal or complementary from reset (sign-off's rtl check pairs registers by name),
# and each register holds its own value, never its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constants come from tie cells of the generated set-up.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

set params {}
if {[info exists ::env(SYNTH_PARAMS)]} {
    foreach p $::env(SYNTH_PARAMS) { lappend params -parameter $p }
}
read_rtl -top [need SYNTH_TOP] {*}$params [need SYNTH_RTL]

# The SDC sources the sign-off SDC procedures: let it read there.
if {[info exists ::env(SYNTH_SDC_DIR)]} {
    read_sdc -read_dir $::env(SYNTH_SDC_DIR) [need SYNTH_SDC]
} else {
    read_sdc [need SYNTH_SDC]
}

set args {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} { lappend args -stages $::env(SYNTH_STAGES) }
synthesize {*}$args

report_results > $reports.results.txt
report_cell_usage -flat > $reports.cells.txt
report_checks -path_count 1000 > $reports.paths.txt
write_register_record -flat $reports.registers.tsv
write_netlist -flat $out
report_results
