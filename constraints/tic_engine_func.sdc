source /opt/signoff/sdc.tcl

# Extra setup margin of the flow's stage (flow/techsetup.py writes the table, the
# flow passes it as CLINKER_MARGIN_<clock>); 0 at sign-off, which sets none.
proc stage_margin {clock} {
    set name CLINKER_MARGIN_$clock
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return 0.0
}
set clock_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clock
create_clock -name clk -period 7.8125 [get_ports clk]
set clk_period [get_property [get_clocks clk] period]

set_clock_uncertainty -setup [expr {0.235 + [stage_margin clk]}] [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation: 5% early and late, on cells and on nets.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# SRAM clock lead, given as ideal latency until the tree is built (see the flat
# block's constraints).
set sram_lead 0.95
set sram_clk_pins [get_pins -quiet {*.u_mem/A_CLK *.u_mem/B_CLK}]
if {!$clock_tree_built} {
    set_clock_latency [expr {-$sram_lead}] $sram_clk_pins
}

# The stores' clock gate stands at the clock's root, 2.4 ns ahead of the registers
# at slow (the insertion of the placement's clock estimate), and the registers'
# gate 0.8 ns down the tree, 1.6 ns ahead: until the tree is built they get that
# lead as ideal latency, so that the paths into their enables are timed as they
# will be. Without it the enable of the stores' gate hung at the end of a chain of
# 20 slew buffers on rst_n, -0.335 ns once routed (E25). The timer carries a
# pin's ideal latency on to the sinks behind it, so the gates' outputs take none:
# with the lead on their outputs too, the registers behind u_gate captured 1.6 ns
# early and launched 1.6 ns early before the tree, and the placement's hold repair
# put 2.6 ns of delay cells on cfg_tag[12] to ob_data[12] (E27: -1.12 ns routed).
if {!$clock_tree_built} {
    set_clock_latency -2.4 [get_pins -quiet u_gate_mem.u_icg/CLK]
    set_clock_latency -1.6 [get_pins -quiet u_gate.u_icg/CLK]
    set_clock_latency 0.0 [get_pins -quiet {u_gate_mem.u_icg/GCLK u_gate.u_icg/GCLK}]
}

# test pins in functional mode
# scan_en is 0 in functional operation; the flow leaves it free so that shift
# paths get hold repair. test_mode reaches nothing inside the engine.
if {![info exists ::env(CLINKER_STAGE)]} { set_case_analysis 0 [get_ports scan_en] }

if {[info exists ::env(CLINKER_STAGE)] && $::env(CLINKER_STAGE) ne "synth"} {
    set_max_transition 0.75 [current_design]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# partition ports
# The top keeps 60% of the period on each side, counted from the mean arrival at
# the engine's registers. load_ready is combinational from the load registers
# and feeds the dispatcher's skid enables, so the top keeps 70% of it.
set gate_inputs [get_ports {start rst_n}]
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
set inputs [lsearch -all -inline -not -exact $inputs [lindex $gate_inputs 0]]
set inputs [lsearch -all -inline -not -exact $inputs [lindex $gate_inputs 1]]
set outputs [all_outputs]
set outside [at_mean_arrival clk]
set_input_delay  {*}$outside -max [expr {0.60 * $clk_period}] $inputs
set_input_delay  {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max [expr {0.60 * $clk_period}] $outputs
set_output_delay {*}$outside -min 0.0 $outputs
set_output_delay {*}$outside -max [expr {0.70 * $clk_period}] [get_ports load_ready]

# start and rst_n also enable the stores' clock gate, which stands at the clock's
# root well ahead of the registers. The top's registers that drive them see the
# clock when the engine's registers do, so both count from the mean arrival at the
# registers, as the other inputs do, with 60% of the period from the clock pin less
# the tree's insertion at slow (2.4 ns, the placement's estimate, CLOCK_UNSHARED)
# for setup, so that at slow their setup ends where 60% from the pin would, for the
# gate. One input delay takes one reference for both -min and -max: counted from
# the pin, their hold needed 1.5 ns more at slow than the top's launch gives (12%
# after the pin in release 2.1, with delay cells after the tree; 1.941 ns of them
# on start to u_ctrl.solved[1], run E15s2), and a setup from the pin beside a hold
# from the registers put the hold back on the pin at sign-off (run SE5).
set gate_setup [expr {0.60 * $clk_period - 2.4}]
set_input_delay  {*}$outside -max $gate_setup $gate_inputs
set_input_delay  {*}$outside -min 0.0 $gate_inputs

# engine_id is tied at each instance of the top, 0 and 1, and selects the header's
# engine bit. This level times it as 0; its views are written with both values
# (VIEW_FREE_PORTS), so that the top times u_engine1's paths too (run VM2: with
# the views held at 0 as well, u_engine1/ob_data[18] came 285 ps early at slow).
set_case_analysis 0 [get_ports engine_id]
