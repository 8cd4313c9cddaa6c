source /opt/signoff/sdc.tcl

proc stage_margin {clock} {
    set name CLINKER_MARGIN_$clock
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return 0.0
}
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
create_clock -name clk    -period 40.0 [get_ports clk]
create_clock -name fe_clk -period 40.0 [get_ports fe_clk]
set clk_period [get_property [get_clocks clk] period]
set fe_period  [get_property [get_clocks fe_clk] period]

set_clock_uncertainty -setup 1.2  [get_clocks {clk fe_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk fe_clk}]

# On-chip variation: 5% early and late, on cells and on nets.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM clock lead before the tree, as in the functional mode.
set sram_lead 0.95
set sram_clk_pins [get_pins -quiet {*.u_mem/A_CLK *.u_mem/B_CLK}]
if {!$clock_tree_built} {
    set_clock_latency [expr {-$sram_lead}] $sram_clk_pins
}

# test pins
# Scan test: test_mode is held at 1 (the reset synchronizer's bypass is on, so the
# tester controls the core reset) and scan_en at 1 (every flop shifts).
set_case_analysis 1 [get_ports test_mode]
# (scan_en: held at 1 for the whole shift, see above)
set_case_analysis 1 [get_ports scan_en]

# port drivers, loads and the tester's 40% of the period
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set fe_chains {15}
set clk_chains [lsearch -all -inline -not -exact {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} $fe_chains]

# Core domain: the chains' ports, the output stream and the core reset.
set core_in  [get_ports [concat [lmap c $clk_chains { string cat "scan_in\[$c\]" }] {m_axis_tready rst_n}]]
set core_out [get_ports [concat [lmap c $clk_chains { string cat "scan_out\[$c\]" }] {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.40 * $clk_period}] $core_in
set_input_delay  {*}$outside -min 0.0 $core_in
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] $core_out
set_output_delay {*}$outside -min 0.0 $core_out

# Front-end domain: its chain's ports, the input stream and the front-end reset.
set fe_in  [get_ports [concat [lmap c $fe_chains { string cat "scan_in\[$c\]" }] {s_axis_tdata[*] s_axis_tvalid s_axis_tlast fe_rst_n}]]
set fe_out [get_ports [concat [lmap c $fe_chains { string cat "scan_out\[$c\]" }] {s_axis_tready}]]
set outside [at_mean_arrival fe_clk]
set_input_delay  {*}$outside -max [expr {0.40 * $fe_period}] $fe_in
set_input_delay  {*}$outside -min 0.0 $fe_in
set_output_delay {*}$outside -max [expr {0.40 * $fe_period}] $fe_out
set_output_delay {*}$outside -min 0.0 $fe_out

# crossings
# The landing buffer's Gray-coded pointers and the receiver's drained flag cross
# between clk and fe_clk only into the first stage of a tic_sync; the clocks stay
# unrelated in test too. Bound each crossing to one core period, clock latency
# aside, as in the functional mode.
set sync_first [get_pins {u_landing_fifo.u_read_sync.stage1*/D u_landing_fifo.u_write_sync.stage1*/D u_rx_drained_sync.stage1*/D}]
set_max_delay 7.8 -ignore_clock_latency -to $sync_first
# (hold into the same synchronizer first stages: the launching clock is unrelated)
set_false_path -hold -to $sync_first

# rst_n reaches the front end only at the first stage of a tic_sync
# (u_core_reset_fe_sync), an asynchronous crossing in test as in the functional
# mode. Setup stays timed at the shift period; hold is not checked, since the
# pin's clock is unrelated.
set reset_sync_first [get_pins {u_core_reset_fe_sync.stage1*/D}]
set_false_path -hold -from [get_ports {rst_n fe_rst_n}] -to $reset_sync_first
