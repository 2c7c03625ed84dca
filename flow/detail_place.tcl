source flow/load.tcl
load_stage build/flow/repair.odb

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage
save_stage detail_place
