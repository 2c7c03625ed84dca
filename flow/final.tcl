set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/eco.odb

global_connect
check_placement -verbose

# The clock balancing gave its buffers and their nets the same stem, and
# simulators refuse a net that shares an instance's name.
foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_delay* [$net getName]]} {
    $net rename "[$net getName]_net"
  }
}

write_db build/flow/final.odb
write_def $::env(FINAL_DEF)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/flow/final.v
write_sdc build/flow/final.sdc
