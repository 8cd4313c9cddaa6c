# PRE_FLOORPLAN_TCL: derive the outline (DIE_AREA, CORE_AREA) from the synthesized
# netlist, the starting utilization and the aspect, before initialize_floorplan.
source $::env(CLINKER_FLOW)/floorplan.tcl
clinker::fp::outline
