source /opt/signoff/sdc.tcl

# Extra setup margin of the flow's stage (flow/techsetup.py writes the table, the
# flow passes it as CLINKER_MARGIN_<clock>); 0 at sign-off, which sets none.
proc stage_margin {clock} {
    set name CLINKER_MARGIN_$clock
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return 0.0
}
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
create_clock -name clk    -period 7.8125 [get_ports clk]
create_clock -name fe_clk -period 9.615  [get_ports fe_clk]
set clk_period [get_property [get_clocks clk] period]
set fe_period  [get_property [get_clocks fe_clk] period]

set_clock_uncertainty -setup [expr {0.235 + [stage_margin clk]}]    [get_clocks clk]
set_clock_uncertainty -setup [expr {0.29  + [stage_margin fe_clk]}] [get_clocks fe_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {clk fe_clk}]

# On-chip variation: 5% early and late, on cells and on nets.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM clock lead. Each macro's clock pin leads the register tree by 0.9 to 1.0 ns
# at the slow corner, so that its 6.4-6.9 ns clock-to-DOUT fits the period. Until
# the tree is built the lead is given as ideal latency (the registers sit at 0);
# once clocks are propagated the tree must build it, and this is dropped.
set sram_lead 0.95
set sram_clk_pins [get_pins -quiet {*.u_mem/A_CLK *.u_mem/B_CLK}]
if {!$clock_tree_built} {
    set_clock_latency [expr {-$sram_lead}] $sram_clk_pins
}

# test pins in functional mode
# test_mode is static and 0 in functional operation: the reset synchronizer's
# bypass is off, so the raw resets reach only the synchronizers.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation. The flow (CLINKER_STAGE set) leaves it free,
# with no delay, so that the shift paths into the scan pins are timed and get
# hold repair; sign-off holds it at 0 here and times shift in its own mode.
if {![info exists ::env(CLINKER_STAGE)]} { set_case_analysis 0 [get_ports scan_en] }

# The flow's placement, tree and routing keep every net's transition within 0.75 ns
# (a tenth of the period), where Liberty allows 2.51 ns. A weak gate that drives a
# long wire with a slow edge reads its delay from the wire's capacitance almost in
# proportion, and the routed wire differs from the estimate. Synthesis and the
# sign-off keep Liberty's limit.
if {[info exists ::env(CLINKER_STAGE)] && $::env(CLINKER_STAGE) ne "synth"} {
    set_max_transition 0.75 [current_design]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports {s_axis_tready}]
set_load 0.010 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[*]}]

# Front-end interface (fe_clk): AXI4-Stream slave, 45% of the period outside,
# counted from the mean clock arrival at the registers.
set s_axis_in  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set s_axis_out [get_ports {s_axis_tready}]
set outside [at_mean_arrival fe_clk]
set_input_delay  {*}$outside -max [expr {0.45 * $fe_period}] $s_axis_in
set_input_delay  {*}$outside -min 0.0 $s_axis_in
set_output_delay {*}$outside -max [expr {0.45 * $fe_period}] $s_axis_out
set_output_delay {*}$outside -min 0.0 $s_axis_out

# Core interface (clk): AXI4-Stream master, 40% of the period outside.
# m_axis_tready drives the output register's and the skid register's load enable
# directly, with about 4.5 ns of the period left inside.
set m_axis_in  [get_ports {m_axis_tready}]
set m_axis_out [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.40 * $clk_period}] $m_axis_in
set_input_delay  {*}$outside -min 0.0 $m_axis_in
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $m_axis_out
set_output_delay {*}$outside -min 0.0 $m_axis_out

# Scan ports: chains are stitched per clock domain, chain 15 on fe_clk (the
# receiver and the landing buffer's write side), chains 0-14 on clk. In this mode
# they carry nothing; they keep the shift mode's budget so every port is timed.
set fe_chains {15}
set scan_in_fe  [get_ports [lmap c $fe_chains { string cat "scan_in\[$c\]" }]]
set scan_out_fe [get_ports [lmap c $fe_chains { string cat "scan_out\[$c\]" }]]
set scan_in_clk  [get_ports [lmap c [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $fe_chains] { string cat "scan_in\[$c\]" }]]
set scan_out_clk [get_ports [lmap c [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $fe_chains] { string cat "scan_out\[$c\]" }]]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.40 * $clk_period}] $scan_in_clk
set_input_delay  {*}$outside -min 0.0 $scan_in_clk
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $scan_out_clk
set_output_delay {*}$outside -min 0.0 $scan_out_clk
set outside [at_mean_arrival fe_clk]
set_input_delay  {*}$outside -max [expr {0.40 * $fe_period}] $scan_in_fe
set_input_delay  {*}$outside -min 0.0 $scan_in_fe
set_output_delay {*}$outside -max [expr {0.40 * $fe_period}] $scan_out_fe
set_output_delay {*}$outside -min 0.0 $scan_out_fe

# resets and crossings
# rst_n and fe_rst_n are asynchronous inputs (released at any time, interface
# "Resets"). In this mode each reaches only synchronizers: rst_n the clears of the
# core reset synchronizer (u_reset_sync) and the first stage of its copy in the
# front end; fe_rst_n the first stage of its synchronizer in the front end.
# Each is given the clock of its own domain with nothing outside, so that it is a
# timed input; the bound below is what holds it: the wire to the synchronizers is
# kept within one core period, and no hold is checked on an asynchronous edge.
set_input_delay 0.0 {*}[at_mean_arrival clk]    [get_ports rst_n]
set_input_delay 0.0 {*}[at_mean_arrival fe_clk] [get_ports fe_rst_n]
set_max_delay 7.8 -ignore_clock_latency -from [get_ports {rst_n fe_rst_n}]
# (hold of the same asynchronous reset inputs: see above)
set_false_path -hold -from [get_ports {rst_n fe_rst_n}]

# The landing buffer's Gray-coded pointers cross between clk and fe_clk only into
# the first stage of a tic_sync (u_read_sync in the front end, u_write_sync in the
# core), and so does the receiver's drained flag (u_rx_drained_sync in the core),
# which the dispatcher reads after the write pointer has settled. Bound each
# crossing to one core period, clock latency aside, so the pointer bits stay
# within a Gray step of each other.
set sync_first [get_pins {u_landing_fifo.u_read_sync.stage1*/D u_landing_fifo.u_write_sync.stage1*/D u_rx_drained_sync.stage1*/D}]
set_max_delay 7.8 -ignore_clock_latency -to $sync_first
# (hold into the same synchronizer first stages: the launching clock is unrelated)
set_false_path -hold -to $sync_first
