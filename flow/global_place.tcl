source flow/load.tcl
load_stage build/flow/scan.odb

# The first pass places the cells without the pins, which then move next to
# their logic within their edges for the second pass.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)
global_placement -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_stage
save_stage global_place
