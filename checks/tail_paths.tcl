foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set ends [open $::env(ENDS)]
foreach line [split [string trim [read $ends]] \n] {
    set endpoint [lindex [split $line \t] 0]
    puts "ENDPOINT $endpoint"
    # an endpoint without a divider is a port
    set to [expr {[string first / $endpoint] < 0 ? [get_ports $endpoint] : [get_pins $endpoint]}]
    report_checks -path_delay max -to $to -fields {cap slew fanout nets} -digits 3
}
close $ends
