set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/cts_repair.odb 1
# the global-route estimate's own per-layer RC
source flow/route_rc.tcl

source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file build/flow/global_route_congestion.rpt

# designed trunk
# The planned runs replace the router's routes of the trunk's nets before
# the first estimate, so that the estimate, the repair rounds, the saved
# guides and the detailed router take them (flow/trunk.tcl). A database
# without the designed trunk is left as routed.
source flow/trunk.tcl
trunk::route [expr {[info exists ::env(STAGE_SAVE_DIR)] && $::env(STAGE_SAVE_DIR) ne "" ? $::env(STAGE_SAVE_DIR) : "build/flow"}]

# repair on the routed estimate
# Hold was repaired after the tree with its full margin, so few endpoints are
# left for this pass, port paths among them. With most of the block to
# repair it made no progress in twelve minutes, as each move reroutes its
# nets.
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  trunk::check_parasitics $corner
}
read_port_constraints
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
# over the slew target and endpoints under the hold margin. Each round
# repairs setup keeping the hold buffers, then hold without cost to setup,
# and the design last, so that the round's own hold buffers and resized
# drivers are repaired too; then it routes the changes. With the design
# repair first, release 1.3 ended global route with pins over 0.32 ns at SS
# (runs/closing_1_4.rst). Rounds go on until the rerouted block has no pin
# over the slew target, hold at or above its floor and setup met, or until
# the last round allowed.
set round 0
while {1} {
  incr round
  global_route -start_incremental
  repair_setup_keeping_hold
  repair_hold $::env(ROUTE_HOLD_MARGIN) keep_setup
  repair_design_after_timing
  detailed_placement
  clear_route_overflow
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "closing round $round"
  report_stage_margins $::env(ROUTE_HOLD_MARGIN)
  if {[route_closed $round]} break
}
foreach corner $::env(CORNERS) {
  trunk::check_parasitics $corner
}
source scripts/clock_levels.tcl
report_clock_levels slow
report_stage
report_stage_margins $::env(ROUTE_HOLD_MARGIN)
save_stage global_route
