set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/eco.odb

global_connect
check_placement -verbose

write_db build/flow/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/flow/final.v
write_sdc build/flow/final.sdc
