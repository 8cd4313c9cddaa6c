# Effort of placement and repair (not kept in the database; PNR_EFFORT in tools.mk).
if {[info exists ::env(PNR_EFFORT)]} { set_effort $::env(PNR_EFFORT) }
# Keep each AND/OR between an input port and a register's reset, so resets stay provable.
set_opt_config -keep_reset_gates 1
# Delay cells (flow/techsetup.py's list) serve hold repair only.
if {[info exists ::env(TECH_HOLD_CELLS)] && $::env(TECH_HOLD_CELLS) ne ""} {
    set_hold_only [get_lib_cells $::env(TECH_HOLD_CELLS)]
}
