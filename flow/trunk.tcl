# designed clock trunk (doc/physical_plan.rst, "Designed trunk")
#
# An H-tree from the die's centre carries clk from the port buffer to taps
# that each serve one region of the die. Its nets run straight on M6
# (horizontal) and M7 (vertical) in the bands between the power straps, and
# the project decides their layers and lengths:
#   - trunk_plan gives every buffer's place and every net's runs;
#   - trunk_build (tree stage) places the buffers, fixes them and hangs each
#     sink of the port buffer on its nearest tap;
#   - trunk_route (global-route stage) replaces the router's routes of the
#     trunk's nets by the planned runs, so that the estimate, the saved
#     guides and the detailed router all take the plan;
#   - trunk_check (checks) fails when a trunk net has no parasitics.
# scripts/trunk_budget.tcl times the same plan from the layer RC and the
# libraries, without a database.

namespace eval trunk {
  # power straps, as flow/grid.tcl builds them: core origin 1.08 um, the
  # VSS and VDD straps of a pair side by side
  variable core 1.08
  variable straps {
    M6 {pitch 5.4 first 1.449 last 2.121}
    M7 {pitch 10.8 first 3.508 last 4.884}
  }
  # a run's gcell row or column keeps this far from a strap's edge, so that
  # the detailed router finds free tracks in it
  variable margin 0.3
  variable track_step 0.064
}

# Is a run on this layer at v (um, y for M6, x for M7) clear of the straps?
proc trunk::clear {layer v} {
  variable straps
  variable margin
  set pitch [dict get $straps $layer pitch]
  set first [dict get $straps $layer first]
  set last [dict get $straps $layer last]
  set phase [expr {fmod($v - $first + 100 * $pitch, $pitch)}]
  set width [expr {$last - $first}]
  return [expr {$phase > $width + $margin && $phase < $pitch - $margin}]
}

# the nearest offset d' to d such that runs at centre - d' and centre + d'
# are both clear (a symmetric pair), or centre + d' alone with single
proc trunk::snap {layer centre d {single 0}} {
  variable track_step
  for {set i 0} {$i < 400} {incr i} {
    foreach sign {1 -1} {
      set trial [expr {$d + $sign * $i * $track_step / 2.0}]
      if {$single} {
        if {[clear $layer [expr {$centre + $trial}]]} { return $trial }
      } elseif {$trial > 0 && [clear $layer [expr {$centre - $trial}]] && [clear $layer [expr {$centre + $trial}]]} {
        return $trial
      }
    }
  }
  error "trunk::snap: no clear place on $layer near [expr {$centre + $d}]"
}

# The plan. Level 0 is the root at the die's centre; a node of level i
# drives a run on M6 if i is even and on M7 if odd, with its two children at
# its ends; level `levels` holds the taps. The port buffer at (port_x, port_y)
# drives an L-shaped net: east on M6 near the port's height, then on M7 to
# the root. Returns a dict:
#   nodes: name -> {level x y cell input_net output_net}
#   nets:  name -> {runs {{layer x1 y1 x2 y2} ...} driver NODE loads {NODE ...}}
# Coordinates are in um. Cells by level come from cells (the last entry
# repeats).
proc trunk::plan {die_w die_h port_x port_y levels cells} {
  set cx [expr {$die_w / 2.0}]
  set cy [expr {$die_h / 2.0}]
  # the root's own run is on M6 at its height, the port's last run on M7 at
  # its x
  set cy [expr {$cy + [snap M6 $cy 0 1]}]
  set cx [expr {$cx + [snap M7 $cx 0 1]}]
  set nodes [dict create]
  set nets [dict create]
  set port_run_y [expr {$port_y + [snap M6 $port_y 0 1]}]
  dict set nets clock_port_net [dict create \
    runs [list [list M6 $port_x $port_run_y $cx $port_run_y] [list M7 $cx $port_run_y $cx $cy]] \
    driver clock_port loads [list clock_trunk_0_0]]
  set level_nodes [list [list clock_trunk_0_0 $cx $cy]]
  dict set nodes clock_trunk_0_0 [dict create level 0 x $cx y $cy \
    cell [lindex $cells 0] input_net clock_port_net output_net clock_trunk_net_0_0]
  # half-spans: the die split in two across x, then across y, and so on
  set span_x [expr {$die_w / 4.0}]
  set span_y [expr {$die_h / 4.0}]
  for {set level 0} {$level < $levels} {incr level} {
    set horizontal [expr {$level % 2 == 0}]
    set child_level [expr {$level + 1}]
    set child_cell [lindex $cells [expr {min($child_level, [llength $cells] - 1)}]]
    # children that drive a run of their own need a clear coordinate
    # across it: a child of a horizontal run drives a vertical one (x on M7)
    set children_drive [expr {$child_level < $levels}]
    set next {}
    set index 0
    foreach entry $level_nodes {
      lassign $entry name x y
      set net [dict get $nodes $name output_net]
      if {$horizontal} {
        set d [expr {$children_drive ? [snap M7 $x $span_x] : $span_x}]
        set ends [list [list [expr {$x - $d}] $y] [list [expr {$x + $d}] $y]]
        set runs [list [list M6 [expr {$x - $d}] $y [expr {$x + $d}] $y]]
      } else {
        set d [expr {$children_drive ? [snap M6 $y $span_y] : $span_y}]
        set ends [list [list $x [expr {$y - $d}]] [list $x [expr {$y + $d}]]]
        set runs [list [list M7 $x [expr {$y - $d}] $x [expr {$y + $d}]]]
      }
      set loads {}
      foreach end $ends {
        lassign $end ex ey
        set child "clock_trunk_${child_level}_$index"
        set output [expr {$children_drive ? "clock_trunk_net_${child_level}_$index" : "clock_tap_net_$index"}]
        dict set nodes $child [dict create level $child_level x $ex y $ey cell $child_cell \
          input_net $net output_net $output]
        lappend loads $child
        lappend next [list $child $ex $ey]
        incr index
      }
      dict set nets $net [dict create runs $runs driver $name loads $loads]
    }
    set level_nodes $next
    if {$horizontal} {
      set span_x [expr {$span_x / 2.0}]
    } else {
      set span_y [expr {$span_y / 2.0}]
    }
  }
  return [dict create nodes $nodes nets $nets]
}

# length of a net's runs, um
proc trunk::run_length {net_entry} {
  set length 0.0
  foreach run [dict get $net_entry runs] {
    lassign $run layer x1 y1 x2 y2
    set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

# the plan for this database, with the port buffer where the tree stage put it
proc trunk::plan_for_block {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set port_buffer [$block findInst clock_port]
  if {$port_buffer eq "NULL"} {
    error "trunk: no port buffer clock_port"
  }
  set y_pin [[$port_buffer findITerm Y] getBBox]
  return [plan [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
    [expr {[$y_pin xCenter] / double($dbu)}] [expr {[$y_pin yCenter] / double($dbu)}] \
    $::env(CTS_TRUNK_LEVELS) $::env(CTS_TRUNK_CELLS)]
}

# tree stage: place the trunk's buffers at legal sites clear of the macros,
# fix them, and move each sink of the port buffer's net to its nearest tap.
# The port buffer must stand already. Returns the tap nets.
proc trunk::build {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan [plan_for_block]
  set port_net [$block findNet clock_port_net]
  if {$port_net eq "NULL"} {
    error "trunk: no net clock_port_net"
  }
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  # nets and instances
  dict for {name node} [dict get $plan nodes] {
    foreach key {input_net output_net} {
      set net_name [dict get $node $key]
      if {[$block findNet $net_name] eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType CLOCK
      }
    }
  }
  set taps {}
  dict for {name node} [dict get $plan nodes] {
    set master [$db findMaster [dict get $node cell]]
    if {$master eq "NULL"} {
      error "trunk: no master [dict get $node cell]"
    }
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect [$block findNet [dict get $node input_net]]
    [$inst findITerm Y] connect [$block findNet [dict get $node output_net]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
      if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
    }
    place_at $inst [dict get $node x] [dict get $node y]
    if {[string match clock_tap_net_* [dict get $node output_net]]} {
      lappend taps [list $name [dict get $node x] [dict get $node y] [dict get $node output_net]]
    }
  }
  # sinks to their nearest tap
  set moved 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set sx [expr {[$box xCenter] / double($dbu)}]
    set sy [expr {[$box yCenter] / double($dbu)}]
    set best ""
    set best_d 1e9
    foreach tap $taps {
      lassign $tap name tx ty net
      set d [expr {abs($sx - $tx) + abs($sy - $ty)}]
      if {$d < $best_d} {
        set best_d $d
        set best $net
      }
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved
  }
  puts "trunk: [dict size [dict get $plan nodes]] buffers, [llength $taps] taps, $moved sinks moved to their taps"
  # leaves
  # Each tap's sinks are split by location into groups of at most
  # CTS_TRUNK_LEAF_SINKS within CTS_TRUNK_LEAF_SPAN um (width plus height),
  # and each group gets a leaf buffer at its centre, so that every sink
  # stands the same number of cells from the port. Left to the builder, the
  # taps' trees took a root buffer of their own and two or three levels by
  # their sinks' number, and the balancing walk then padded the shallow
  # ones with 558 delay cells (trial s6t1, runs/closing_1_5.rst).
  set leaf_master [$db findMaster $::env(CTS_TRUNK_LEAF_CELL)]
  if {$leaf_master eq "NULL"} {
    error "trunk: no master $::env(CTS_TRUNK_LEAF_CELL)"
  }
  set leaves 0
  set tap_nets {}
  foreach tap $taps {
    set tap_net [$block findNet [lindex $tap 3]]
    lappend tap_nets [$tap_net getName]
    set items {}
    foreach iterm [$tap_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend items [list [$box xCenter] [$box yCenter] $iterm]
    }
    foreach group [split_by_location $items $::env(CTS_TRUNK_LEAF_SINKS) [expr {round($::env(CTS_TRUNK_LEAF_SPAN) * $dbu)}]] {
      set leaf [odb::dbInst_create $block $leaf_master "clock_leaf_$leaves"]
      set net [odb::dbNet_create $block "clock_leaf_net_$leaves"]
      $net setSigType CLOCK
      [$leaf findITerm A] connect $tap_net
      [$leaf findITerm Y] connect $net
      foreach iterm [$leaf getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "POWER"} { $iterm connect [$block findNet VDD] }
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} { $iterm connect [$block findNet VSS] }
      }
      set x 0
      set y 0
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set count [llength $group]
      $leaf setLocation [expr {$x / $count - [$leaf_master getWidth] / 2}] [expr {$y / $count}]
      $leaf setPlacementStatus PLACED
      incr leaves
    }
  }
  puts "trunk: $leaves leaf buffers below the taps"
  return $tap_nets
}

# The buffer goes with its output pin's centre as close to (x, y) as a site
# allows: on the row that holds y, at the site that holds x, in a row
# segment clear of the macros' halos. It is FIRM, so the legaliser moves the
# cells it covers and not it, and dont_touch, so no repair resizes it.
proc trunk::place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$inst getMaster]
  set y_pin [lindex [[$master findMTerm Y] getMPins] 0]
  set pin_box [$y_pin getBBox]
  set pin_dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set want_x [expr {round($x * $dbu) - $pin_dx}]
  set want_y [expr {round($y * $dbu)}]
  set best ""
  set best_d 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    if {[$box xMax] - [$box xMin] < [$master getWidth]} continue
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $want_y)}]
    if {$dy > $best_d} continue
    set sx [expr {[$box xMin] + round(double($want_x - [$box xMin]) / $step) * $step}]
    set sx [expr {max([$box xMin], min($sx, [$box xMax] - [$master getWidth]))}]
    set d [expr {$dy + abs($sx - $want_x)}]
    if {$d < $best_d} {
      set best_d $d
      set best [list $sx [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "trunk: no row for [$inst getName]"
  }
  lassign $best sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

# the trunk's nets present in this database, with their plan
proc trunk::nets_in_block {} {
  set block [ord::get_db_block]
  if {[$block findInst clock_trunk_0_0] eq "NULL"} {
    return {}
  }
  return [dict get [plan_for_block] nets]
}

# With CTS_TRUNK_TAP_COMB, each tap's net to its leaves is routed as a comb
# too: an M6 spine at the tap's height, as long as its pins need, and an M5
# tooth from the spine to each pin. Its length follows the leaves' places,
# so the plan gives it no length of its own.
proc trunk::comb_nets_in_block {} {
  set block [ord::get_db_block]
  if {[$block findInst clock_trunk_0_0] eq "NULL" || ![info exists ::env(CTS_TRUNK_TAP_COMB)] || !$::env(CTS_TRUNK_TAP_COMB)} {
    return {}
  }
  set combs [dict create]
  dict for {name node} [dict get [plan_for_block] nodes] {
    set net [dict get $node output_net]
    if {![string match clock_tap_net_* $net]} continue
    set x [dict get $node x]
    set y [dict get $node y]
    dict set combs $net [dict create runs [list [list M6 $x $y $x $y]] driver $name loads {}]
  }
  return $combs
}

# global-route stage: the planned runs as the router's segments. Each pin's
# gcell is the one the router gave it (the via from M1 in its own route of
# the net). A pin on a horizontal run joins it by a via stack to M5, an M5
# jog to the run's row and a via to M6; on a vertical run, by a stack to M6,
# an M6 jog to the run's column and a via to M7.
proc trunk::segments {net_name net_entry own_segments tile} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  # the router's pin positions: its vias between M1 and M2, written either
  # way round
  set pin_points {}
  foreach segment $own_segments {
    lassign $segment x1 y1 l1 x2 y2 l2
    if {[lsort [list $l1 $l2]] eq {M1 M2} && $x1 == $x2 && $y1 == $y2} {
      lappend pin_points [list $x1 $y1]
    }
  }
  set to_grid [list apply {{v tile dbu} {expr {int(floor(round($v * $dbu) / double($tile))) * $tile + $tile / 2}}}]
  set runs {}
  foreach run [dict get $net_entry runs] {
    lassign $run layer x1 y1 x2 y2
    lappend runs [list $layer [{*}$to_grid $x1 $tile $dbu] [{*}$to_grid $y1 $tile $dbu] \
      [{*}$to_grid $x2 $tile $dbu] [{*}$to_grid $y2 $tile $dbu]]
  }
  set out {}
  set used {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set px [$box xCenter]
    set py [$box yCenter]
    # the router's nearest pin position
    set best ""
    set best_d 1e18
    foreach point $pin_points {
      set d [expr {abs([lindex $point 0] - $px) + abs([lindex $point 1] - $py)}]
      if {$d < $best_d} {
        set best_d $d
        set best $point
      }
    }
    if {$best eq "" || $best_d > 4 * $tile} {
      error "trunk: no router pin position near [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $net_name"
    }
    lassign $best gx gy
    # the run it joins: the nearest
    set join ""
    set join_d 1e18
    set index 0
    foreach run $runs {
      lassign $run layer x1 y1 x2 y2
      if {$layer eq "M6"} {
        set d [expr {abs($gy - $y1) + max(0, min($x1, $x2) - $gx, $gx - max($x1, $x2))}]
      } else {
        set d [expr {abs($gx - $x1) + max(0, min($y1, $y2) - $gy, $gy - max($y1, $y2))}]
      }
      if {$d < $join_d} {
        set join_d $d
        set join $index
      }
      incr index
    }
    lassign [lindex $runs $join] layer x1 y1 x2 y2
    if {$layer eq "M6"} {
      foreach {a b} {M1 M2 M2 M3 M3 M4 M4 M5} { lappend out "$gx $gy $a $gx $gy $b" }
      if {$gy != $y1} { lappend out "$gx $gy M5 $gx $y1 M5" }
      lappend out "$gx $y1 M5 $gx $y1 M6"
      # the run reaches the pin's column
      lset runs $join [list M6 [expr {min($x1, $x2, $gx)}] $y1 [expr {max($x1, $x2, $gx)}] $y1]
    } else {
      foreach {a b} {M1 M2 M2 M3 M3 M4 M4 M5 M5 M6} { lappend out "$gx $gy $a $gx $gy $b" }
      if {$gx != $x1} { lappend out "$gx $gy M6 $x1 $gy M6" }
      lappend out "$x1 $gy M6 $x1 $gy M7"
      lset runs $join [list M7 $x1 [expr {min($y1, $y2, $gy)}] $x1 [expr {max($y1, $y2, $gy)}]]
    }
  }
  # a via where an M6 run meets an M7 run
  for {set i 0} {$i < [llength $runs]} {incr i} {
    for {set j 0} {$j < [llength $runs]} {incr j} {
      lassign [lindex $runs $i] la ax1 ay1 ax2 ay2
      lassign [lindex $runs $j] lb bx1 by1 bx2 by2
      if {$la eq "M6" && $lb eq "M7" && $bx1 >= min($ax1, $ax2) && $bx1 <= max($ax1, $ax2)
          && $ay1 >= min($by1, $by2) && $ay1 <= max($by1, $by2)} {
        lappend out "$bx1 $ay1 M6 $bx1 $ay1 M7"
      }
    }
  }
  # the runs, cut at every point where a via lands on them: the estimate
  # joins segments at their ends only, and a run left whole read as no wire
  foreach run $runs {
    lassign $run layer x1 y1 x2 y2
    set cuts [list [list $x1 $y1] [list $x2 $y2]]
    foreach line $out {
      lassign $line vx vy va wx wy wb
      if {$vx != $wx || $vy != $wy || $va eq $wb || $layer ni [list $va $wb]} continue
      if {$vx >= min($x1, $x2) && $vx <= max($x1, $x2) && $vy >= min($y1, $y2) && $vy <= max($y1, $y2)} {
        lappend cuts [list $vx $vy]
      }
    }
    set cuts [lsort -unique -integer -index [expr {$layer eq "M6" ? 0 : 1}] $cuts]
    for {set i 1} {$i < [llength $cuts]} {incr i} {
      lassign [lindex $cuts [expr {$i - 1}]] ax ay
      lassign [lindex $cuts $i] bx by
      lappend out "$ax $ay $layer $bx $by $layer"
    }
  }
  return $out
}

# Replace the router's routes of the trunk's nets by the planned runs:
# write the router's segments, swap the trunk's, and read them back. The
# router checks on reading that each net is connected and covers its pins.
proc trunk::route {folder} {
  set nets [dict merge [nets_in_block] [comb_nets_in_block]]
  if {[dict size $nets] == 0} {
    puts "trunk: no designed trunk in this database"
    return
  }
  set own $folder/trunk_router.seg
  set planned $folder/trunk_planned.seg
  grt::write_segments $own
  set in [open $own r]
  set text [read $in]
  close $in
  # the file: a net's name, "(", one segment a line, ")"
  set segments [dict create]
  set order {}
  set current ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "("} continue
    if {$line eq ")"} {
      set current ""
      continue
    }
    if {[llength $line] == 1} {
      set current $line
      lappend order $current
      dict set segments $current {}
      continue
    }
    if {$current eq "" || [llength $line] != 6} {
      error "trunk: unread line in $own: $line"
    }
    dict lappend segments $current $line
  }
  # the gcell size: the step of the router's gcell grid
  set xs [[[ord::get_db_block] getGCellGrid] getGridX]
  set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
  if {$tile <= 0} {
    error "trunk: no gcell size read"
  }
  set out [open $planned w]
  set replaced 0
  foreach name $order {
    puts $out $name
    puts $out "("
    if {[dict exists $nets $name]} {
      foreach line [segments $name [dict get $nets $name] [dict get $segments $name] $tile] {
        puts $out $line
      }
      incr replaced
    } else {
      foreach line [dict get $segments $name] {
        puts $out $line
      }
    }
    puts $out ")"
  }
  close $out
  if {$replaced != [dict size $nets]} {
    error "trunk: $replaced of [dict size $nets] trunk nets found in the router's segments"
  }
  grt::read_segments $planned
  puts "trunk: $replaced nets routed as planned"
}

# the placed trunk: each buffer's planned and placed output pin, and what
# each tap drives (unit-gate copies, other gates, registers, macros)
proc trunk::report_placement {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set plan [plan_for_block]
  puts [format "trunk: %-18s %-22s %16s %16s %8s" buffer cell planned placed "off (um)"]
  dict for {name node} [dict get $plan nodes] {
    set inst [$block findInst $name]
    set box [[$inst findITerm Y] getBBox]
    set px [expr {[$box xCenter] / double($dbu)}]
    set py [expr {[$box yCenter] / double($dbu)}]
    puts [format "trunk: %-18s %-22s (%6.2f, %6.2f) (%6.2f, %6.2f) %8.2f" $name [[$inst getMaster] getName] \
      [dict get $node x] [dict get $node y] $px $py \
      [expr {abs($px - [dict get $node x]) + abs($py - [dict get $node y])}]]
    set net [$block findNet [dict get $node output_net]]
    if {![string match clock_tap_net_* [$net getName]]} continue
    set kinds [dict create]
    set leaf_count 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clock_leaf_* [[$iterm getInst] getName]]} {
        incr leaf_count
        foreach below [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
          if {[$below isInputSignal]} {
            lappend sinks $below
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
    dict set kinds leaves $leaf_count
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        dict incr kinds macro
      } elseif {[regexp {^ICG(x4|x6p67DC|x8DC)_} [$master getName]]} {
        dict incr kinds unit_gate_copy
      } elseif {[string match ICG* [$master getName]]} {
        dict incr kinds other_gate
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict incr kinds register
      } else {
        dict incr kinds [regsub {_ASAP7.*} [$master getName] ""]
      }
    }
    puts "trunk: tap $name drives [$net getName]: $kinds"
  }
  foreach name [dict keys [dict get $plan nets]] {
    [$block findNet $name] setDoNotTouch 1
  }
}

# Every trunk net must carry parasitics in the session: a trunk net read as
# a wire of no length would make the trunk look fast. The wire capacitance
# must be at least half of the planned runs' length at 0.15 fF/um, and a
# comb's above zero.
proc trunk::check_parasitics {corner} {
  set nets [dict merge [nets_in_block] [comb_nets_in_block]]
  if {[dict size $nets] == 0} {
    return
  }
  set failed 0
  dict for {name entry} $nets {
    set text [sta::capture_report_net $name $corner]
    if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
      puts "trunk: no wire capacitance read for $name"
      incr failed
      continue
    }
    # a comb's length follows its pins: any wire at all
    set floor [expr {max(0.001, 0.5 * [run_length $entry] * 0.15)}]
    if {$cap < $floor} {
      puts [format "trunk: %s has %.3f fF of wire, under %.3f fF for its %.1f um" $name $cap $floor [run_length $entry]]
      incr failed
    }
  }
  if {$failed} {
    error "trunk: $failed trunk nets without parasitics"
  }
  puts "trunk: parasitics on all [dict size $nets] trunk nets ($corner)"
}

proc sta::capture_report_net {name corner} {
  sta::redirect_string_begin
  report_net -digits 3 -scene $corner $name
  return [sta::redirect_string_end]
}

# the path segments of a routed net's wire, vias left out: {layer xMin yMin
# xMax yMax} in database units
proc trunk::wire_shapes {wire} {
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set pshape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [odb::dbWirePathShape_shape_get $pshape]
      if {[$shape isVia]} continue
      lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
