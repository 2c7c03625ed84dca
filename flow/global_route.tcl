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
repair_design_with_margins
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
report_worst_slack -min -digits 1
repair_hold $::env(ROUTE_HOLD_MARGIN)
repair_setup_keeping_hold
repair_hold $::env(ROUTE_HOLD_MARGIN) keep_setup
detailed_placement
global_route -end_incremental -congestion_report_file build/flow/global_route_repair_congestion.rpt
estimate_parasitics -global_routing
report_stage_margins $::env(ROUTE_HOLD_MARGIN)

# closing rounds
# The timing passes, the legalization and the reroute after them leave nets
# over the slew margin and endpoints under the hold margin: in trial t7, 106
# pins over 235 ps at SS, up to 326 ps, and hold at 16.9 ps on 15 endpoints.
# Each round repairs the design on the new routes, then setup keeping the
# hold buffers, then hold without cost to setup, and routes the changes.
# Rounds without the setup pass left setup at -59 and -82 ps in trial t8.
for {set round 1} {$round <= $::env(ROUTE_CLOSING_ROUNDS)} {incr round} {
  global_route -start_incremental
  repair_design_after_timing
  repair_setup_keeping_hold
  repair_hold $::env(ROUTE_HOLD_MARGIN) keep_setup
  detailed_placement
  global_route -end_incremental -congestion_report_file build/flow/global_route_round${round}_congestion.rpt
  estimate_parasitics -global_routing
  puts "closing round $round"
  report_stage_margins $::env(ROUTE_HOLD_MARGIN)
}
source scripts/clock_levels.tcl
report_clock_levels slow
report_stage
report_stage_margins $::env(ROUTE_HOLD_MARGIN)
save_stage global_route
