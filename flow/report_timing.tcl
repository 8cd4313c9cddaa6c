foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(CLOCK_ESTIMATE)
set_operating_conditions -analysis_type on_chip_variation
source $::env(RC)
estimate_parasitics -placement

proc ns {seconds} { format %.3f [sta::time_sta_ui $seconds] }
set margin {}
foreach clock {clk fe_clk} {
    set v CLINKER_MARGIN_$clock
    dict set margin $clock [expr {[info exists ::env($v)] && $::env($v) ne "" ? $::env($v) : 0.0}]
}

set worst {}
foreach side {max min} {
    foreach e [find_timing_paths -path_delay $side -group_path_count 1] {
        dict set worst [$e path_group_name] $side [ns [$e slack]]
    }
}
set ends [lrange [lsort -real -index 0 [lmap e [find_timing_paths -path_delay max -group_path_count 20 \
              -endpoint_path_count 1] { list [sta::time_sta_ui [$e slack]] $e }]] 0 19]

set out [open $::env(OUT) w]
puts $out "Placement timing, slow corner (1.08 V, 125 C), [file tail $::env(IN_DB)], ideal clocks, estimated wires"
puts $out "setup uncertainty includes the stage margin: clk +[dict get $margin clk] ns, fe_clk +[dict get $margin fe_clk] ns"
puts $out ""
puts $out "== worst slack per clock (path group), ns"
puts $out [format "%-14s %9s %9s   %s" group setup hold "setup at sign-off uncertainty"]
foreach group [lsort [dict keys $worst]] {
    set s [expr {[dict exists $worst $group max] ? [dict get $worst $group max] : "-"}]
    set h [expr {[dict exists $worst $group min] ? [dict get $worst $group min] : "-"}]
    set signoff [expr {[dict exists $margin $group] && $s ne "-" ? [format %.3f [expr {$s + [dict get $margin $group]}]] : ""}]
    puts $out [format "%-14s %9s %9s   %s" $group $s $h $signoff]
}
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]]
puts $out ""
puts $out "setup: tns [format %.2f [total_negative_slack -max]] ns over $failing failing endpoints"
puts $out "instances [llength [[ord::get_db_block] getInsts]], cell area [format %.0f [sta::area_sta_ui [rsz::design_area]]] um2 (macros included)"
puts $out ""
puts $out "== 20 worst setup paths"
set i 0
foreach item $ends {
    set e [lindex $item 1]
    puts $out [format "%2d %8.3f  %-7s %s -> %s" [incr i] [lindex $item 0] [$e path_group_name] \
                   [get_full_name [$e startpoint]] [get_full_name [$e endpoint]]]
}
puts $out ""
close $out
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 >> $::env(OUT)
