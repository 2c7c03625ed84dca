set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/global_route.odb

# Fillers go in ahead of the router, so that every row is closed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

detailed_route -output_drc build/flow/detail_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

estimate_parasitics -placement
report_stage
save_stage detail_route
