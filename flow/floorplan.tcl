source flow/load.tcl
load_stage build/flow/synth.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area with scan flops
# Plain flops are counted at the area of the scan flop that replaces them, so
# the outline already holds the scan netlist.
set scan_twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour] && [dict exists $scan_twin $base]} {
    set master [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# outline
# The outline stays at the RTL freeze's area, so a later change of the
# netlist fills the same core.
set row_height 0.27
set site_width 0.054
set sized_area [expr {$cell_area + $macro_area}]
if {$::env(FROZEN_AREA) ne ""} {
  set sized_area $::env(FROZEN_AREA)
}
set core_area [expr {$sized_area / ($::env(CORE_UTILIZATION) / 100.0)}]
set rows [expr {round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
puts [format "cells %.0f um2 with scan flops, macros %.0f um2, sized on %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $sized_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set west $margin
set south $margin
set east [expr {$margin + $core_width}]
set north [expr {$margin + $core_height}]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)

# place_macro moves a macro up to the next M4 track for its pins, so the
# macros on the north edge are aimed one pitch lower.
set track 0.048

# tower memories
# Each lane's pair stands at the west end of its half, mirrored about a
# channel that both pin edges face. Lane 0 takes the north edge, lane 1 the
# south edge, upside down.
set tower_width 16.72
set tower_height 21.6
foreach inst [macro_instances fakeram7_128x64] {
  regexp {g_tower\\?\[(\d)\\?\]\.g_parity\\?\[(\d)\\?\]} [$inst getName] -> lane parity
  set x [expr {$west + $parity * ($tower_width + $channel)}]
  if {$lane == 0} {
    set y [expr {$north - $tower_height - $track}]
    set orientation [lindex {MY R0} $parity]
  } else {
    set y $south
    set orientation [lindex {R180 MX} $parity]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
set towers_east [expr {$west + 2 * $tower_width + $channel}]

# partial-sum banks
# Each lane's four banks stand along its long edge in two mirrored pairs, one
# pair to each half of the lane east of the tower memories.
set bank_width 8.36
set bank_height 28.0
set output_strip [expr {0.08 * $core_width}]
set span [expr {($east - $output_strip - $towers_east) / 2.0}]
set pair_width [expr {2 * $bank_width + $channel}]
foreach inst [macro_instances fakeregfile_64x64] {
  regexp {g_lane\\?\[(\d)\\?\].*g_slot\\?\[(\d)\\?\]} [$inst getName] -> lane slot
  set pair [expr {$slot / 2}]
  set side [expr {$slot % 2}]
  set pair_west [expr {$towers_east + ($pair + 0.5) * $span - $pair_width / 2.0}]
  set x [expr {round(($pair_west + $side * ($bank_width + $channel)) / $site_width) * $site_width}]
  if {$lane == 0} {
    set y [expr {$north - $bank_height - $track}]
    set orientation [lindex {MY R0} $side]
  } else {
    set y $south
    set orientation [lindex {R180 MX} $side]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# rows around the macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# channels
# The channels between facing pin edges are kept clear of the global
# placement, so that the hold buffers that the macro inputs need find room.
# The blockages are soft, since the legalizer treats a partial one as hard.
foreach master {fakeram7_128x64 fakeregfile_64x64} {
  foreach inst [macro_instances $master] {
    if {[$inst getOrient] ni {MY R180}} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMax] / double($dbu) + $halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $channel - $halo}]
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y2 [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

source flow/pins.tcl
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

save_stage floorplan
