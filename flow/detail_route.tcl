set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/global_route.odb

# Fillers go in ahead of the router, so that every row is closed.
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# The markers are also written every second pass, so that a run that stalls
# can be read by class, layer and place while the router goes on.
detailed_route -output_drc build/flow/detail_route_drc.rpt -drc_report_iter_step 2 \
  -droute_end_iter 64 -verbose 1
check_antennas

estimate_parasitics -placement
report_stage
save_stage detail_route
