set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/cts_repair.odb

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file build/flow/global_route_congestion.rpt

# repair on the routed estimate
# Hold was repaired after the tree with its full margin, so few endpoints are
# left for this pass, port paths among them. With most of the block to
# repair it made no progress in twelve minutes, as each move reroutes its
# nets.
estimate_parasitics -global_routing
global_route -start_incremental

# The enable tree's slew is repaired on routed estimates too, since routed
# wire on its nets read three times the placement figure.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_worst_slack -min -digits 1
repair_hold $::env(ROUTE_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/global_route_repair_congestion.rpt

estimate_parasitics -global_routing
source scripts/clock_levels.tcl
report_clock_levels slow
report_stage
save_stage global_route
