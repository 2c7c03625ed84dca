set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/detail_route.odb

proc extract_routed {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}
extract_routed
report_stage

# repair round
# Only when the extracted timing misses: new and resized cells are placed
# among the locked rest, their nets lose their wires, and the router
# connects them again.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed slack before repair: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
  set block [ord::get_db_block]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_route -end_incremental
  detailed_route -output_drc build/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_routed
  report_stage
}

save_stage eco
