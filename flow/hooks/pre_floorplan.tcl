# PRE_FLOORPLAN_TCL
source $::env(CLINKER_FLOW)/floorplan.tcl
clinker::fp::outline
