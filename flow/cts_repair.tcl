# The port budgets count from the mean clock arrival, which exists only once
# the tree is built.
set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/cts.odb
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold is repaired at both corners, with the margin that the fakeram inputs
# need, ahead of the final setup pass.
repair_hold $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage cts_repair
