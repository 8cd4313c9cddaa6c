# POST_FLOORPLAN_TCL
# scan flops go in before the power grid: scan_replace crashes once the grid
# is built on IHP

source $::env(CLINKER_FLOW)/scan.tcl
clinker::scan::swap
# The swap makes each flop anew under its old name: read the constraints again so
# that exceptions on flop pins (the synchronizers' first stages) name the new ones.
read_sdc $::env(CLINKER_SDC)
