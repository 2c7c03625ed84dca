source flow/load.tcl
load_stage build/flow/scan.odb

# synthesis buffers
# ABC buffers every net of over ten loads as a chain ordered by required
# time, since it has no placement. The chains are taken out before placing,
# and the repair stage builds each high-fanout net's tree again by location.
# Buffers at output ports stay, since scan stitching joins each chain's last
# flop to the one that synthesis put at its scan output. remove_buffers with
# no instance strips every buffer, so the names go explicitly.
set block [ord::get_db_block]
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]]} continue
  lappend synthesis_buffers [$inst getName]
}
if {![llength $synthesis_buffers]} {
  error "no synthesis buffer found"
}
set instances_before [llength [$block getInsts]]
remove_buffers {*}[lmap name $synthesis_buffers {get_cells $name}]
set removed [expr {$instances_before - [llength [$block getInsts]]}]
if {$removed != [llength $synthesis_buffers]} {
  error "remove_buffers took $removed cells for [llength $synthesis_buffers] synthesis buffers"
}
puts "synthesis buffers removed: $removed"

# The first pass places the cells without the pins, which then move next to
# their logic within their edges for the second pass.
# Both passes stop at an overflow of 0.2. Below it the Nesterov placer
# diverged in each pass of this block (wire length up to five times over
# within 30 iterations), and its divergence check caught only some of them.
global_placement -skip_io -density $::env(PLACE_DENSITY) -overflow 0.2
source flow/pins.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
global_placement -density $::env(PLACE_DENSITY) -overflow 0.2

estimate_parasitics -placement
report_stage
save_stage global_place
