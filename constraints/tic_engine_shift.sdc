source /opt/signoff/sdc.tcl

set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock
create_clock -name clk -period 40.0 [get_ports clk]
set clk_period [get_property [get_clocks clk] period]

set_clock_uncertainty -setup 1.2  [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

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
# (scan_en: held at 1 for the whole shift)
set_case_analysis 1 [get_ports scan_en]

# port drivers, loads and the outside's 50% of the period
# The tester takes 40% at the top's ports, and the top's own gates and wires lie
# between those and the engine's pins: rst_n passes the top's test_mode mux and
# nine buffers, 2.2 ns at slow, and reached the engine at 45.6% of the period on
# E26 and T18. The engine keeps 50% inside.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.50 * $clk_period}] $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# engine_id is tied at each instance of the top, 0 and 1, and selects the header's
# engine bit. This level times it as 0; its views are written with both values
# (VIEW_FREE_PORTS), so that the top times u_engine1's paths too (run VM2: with
# the views held at 0 as well, u_engine1/ob_data[18] came 285 ps early at slow).
set_case_analysis 0 [get_ports engine_id]
