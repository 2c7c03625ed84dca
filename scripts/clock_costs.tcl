# unit costs of the routed tree of clk at one corner
source flow/load.tcl
source scripts/clock_levels.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not '$corner'"
}
set database $::env(COSTS_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
set spef $::env(COSTS_SPEF)
if {![file exists $spef]} {
  stop "no parasitics file $spef"
}
set folder $::env(COSTS_DIR)
file mkdir $folder
read_libraries
read_db $database
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  stop "no clk port in $database"
}
if {[[$clock_port getNet] getWire] eq "NULL"} {
  stop "$database is not routed (net clk has no wire)"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $spef
puts "database [file tail $database], parasitics [file tail $spef], corner $corner"
set scene [sta::find_scene $corner]
sta::worst_slack_cmd max

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  set position [expr {$fraction * ($count - 1)}]
  set low [expr {int(floor($position))}]
  set high [expr {min($low + 1, $count - 1)}]
  set weight [expr {$position - $low}]
  return [expr {(1 - $weight) * [lindex $sorted $low] + $weight * [lindex $sorted $high]}]
}

proc spread {values {digits 1}} {
  if {![llength $values]} {
    return [format "%6s %6s %6s" - - -]
  }
  return [format "%6.${digits}f %6.${digits}f %6.${digits}f" \
    [quantile $values 0.1] [quantile $values 0.5] [quantile $values 0.9]]
}

proc median_text {values {digits 1}} {
  if {![llength $values]} {
    return "     -"
  }
  return [format "%6.${digits}f" [quantile $values 0.5]]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc load_cap {net_name} {
  set net [sta::find_net $net_name]
  return [list [expr {[sta::Net_pin_capacitance $net $::scene max] * 1e15}] \
    [expr {[sta::Net_wire_capacitance $net $::scene max] * 1e15}]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc box_distance {box x y} {
  set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
  set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
  return [expr {$dx + $dy}]
}

# routed wire as a graph
# The router writes each segment and via as a path of its own, and a via's
# landing can sit a few units off the segment that it meets, so nodes are
# joined by position: a node on a layer lies on a segment when it is inside
# that segment's rectangle.
proc wire_graph {wire} {
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set segments {}
  set nodes [dict create]
  set edges [dict create]
  set layers [dict create]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set x [$point getX]
    set y [$point getY]
    set layer [[odb::dbWirePath_layer_get $path] getName]
    dict set nodes "$x $y $layer" 1
    while {[$itr getNextShape $path_shape]} {
      set point [odb::dbWirePathShape_point_get $path_shape]
      set next_x [$point getX]
      set next_y [$point getY]
      set next_layer [[odb::dbWirePathShape_layer_get $path_shape] getName]
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      dict set nodes "$next_x $next_y $next_layer" 1
      if {[$shape isVia]} {
        dict lappend edges "$x $y $layer" [list "$next_x $next_y $next_layer" 0.0]
        dict lappend edges "$next_x $next_y $next_layer" [list "$x $y $layer" 0.0]
      } elseif {$x != $next_x || $y != $next_y} {
        lappend segments [list $layer $x $y $next_x $next_y [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0.0}]
        dict set layers $layer [expr {[dict get $layers $layer] + (abs($next_x - $x) + abs($next_y - $y)) / double($::dbu)}]
      }
      set x $next_x
      set y $next_y
      set layer $next_layer
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape

  # split each segment at the nodes on it
  set by_layer [dict create]
  foreach node [dict keys $nodes] {
    dict lappend by_layer [lindex $node 2] $node
  }
  foreach segment $segments {
    lassign $segment layer x1 y1 x2 y2 left bottom right top
    set horizontal [expr {$y1 == $y2}]
    set stops {}
    foreach node [dict get $by_layer $layer] {
      lassign $node x y
      if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
        lappend stops [list [expr {$horizontal ? $x : $y}] $node]
      }
    }
    set stops [lsort -real -index 0 $stops]
    for {set i 1} {$i < [llength $stops]} {incr i} {
      lassign [lindex $stops [expr {$i - 1}]] from_position from_node
      lassign [lindex $stops $i] to_position to_node
      set length [expr {($to_position - $from_position) / double($::dbu)}]
      dict lappend edges $from_node [list $to_node $length]
      dict lappend edges $to_node [list $from_node $length]
    }
  }
  return [list [dict keys $nodes] $edges $layers]
}

proc nearest_node {nodes box} {
  set best ""
  set best_distance 0
  foreach node $nodes {
    lassign $node x y
    set distance [box_distance $box $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc path_lengths {edges start} {
  set done [dict create]
  set frontier [dict create $start 0.0]
  while {[dict size $frontier]} {
    set node ""
    dict for {candidate length} $frontier {
      if {$node eq "" || $length < $best} {
        set node $candidate
        set best $length
      }
    }
    dict unset frontier $node
    dict set done $node $best
    if {![dict exists $edges $node]} continue
    foreach edge [dict get $edges $node] {
      lassign $edge next length
      if {[dict exists $done $next]} continue
      set total [expr {$best + $length}]
      if {![dict exists $frontier $next] || $total < [dict get $frontier $next]} {
        dict set frontier $next $total
      }
    }
  }
  return $done
}

# walk the clock network from the port
# Zone trunk holds the nets above the unit gates, zone below the rest. A cell
# whose output drives nothing is one of the tree builder's dummy loads.
set cells {}
set nets [list [list [$clock_port getNet] port "" trunk port]]
set dummies [dict create]
set queue [list [list [$clock_port getNet] trunk]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net zone
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output $candidate
      }
    }
    if {$output eq "" || [llength [[$output getNet] getITerms]] < 2} {
      dict incr dummies $master
      continue
    }
    set kind [clock_level_kind [sta::find_instance [$inst getName]]]
    if {[$net getName] eq [[$clock_port getNet] getName]} {
      set kind port
    } elseif {$kind eq "buffer" && [regexp {^(INV|CKINV)} $master]} {
      set kind inverter
    }
    set below $zone
    if {$kind in {unit register}} {
      set below below
    }
    lappend cells [list $inst $master $kind $zone $iterm $output]
    lappend nets [list [$output getNet] cell $output $below $kind]
    lappend queue [list [$output getNet] $below]
  }
}
if {![llength $cells]} {
  stop "no clock cell found from the clk port"
}

# arrival at a pin, rising, on the clock's own path
set arrivals [dict create]
proc arrival {pin} {
  set key [get_full_name $pin]
  if {![dict exists $::arrivals $key]} {
    dict set ::arrivals $key [clock_level_arrival $pin $::corner]
  }
  return [dict get $::arrivals $key]
}

# cells
set cell_file [open $folder/cells.tsv w]
puts $cell_file "instance\tmaster\tkind\tzone\tfanout\tpin_cap_ff\twire_cap_ff\tinput_slew_ps\tdelay_ps\toutput_slew_ps"
set cell_rows {}
set unlabelled 0
foreach cell $cells {
  lassign $cell inst master kind zone input output
  set input_pin [sta_pin $input]
  set output_pin [sta_pin $output]
  set net [$output getNet]
  lassign [load_cap [$net getName]] pin_cap wire_cap
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set start [arrival $input_pin]
  set end [arrival $output_pin]
  if {$start eq "" || $end eq ""} {
    incr unlabelled
    continue
  }
  set delay [expr {$end - $start}]
  set input_slew [get_property $input_pin slew_max_rise]
  set output_slew [get_property $output_pin slew_max_rise]
  lappend cell_rows [list $master $kind $zone $fanout [expr {$pin_cap + $wire_cap}] $delay $input_slew $output_slew $wire_cap]
  puts $cell_file [join [list [$inst getName] $master $kind $zone $fanout [format %.2f $pin_cap] [format %.2f $wire_cap] \
    [format %.2f $input_slew] [format %.2f $delay] [format %.2f $output_slew]] "\t"]
}
close $cell_file
if {$unlabelled} {
  puts "$unlabelled clock cells have no rising arrival of clk at input or output (inverting), left out"
}
if {![llength $cell_rows]} {
  stop "no clock cell has a rising clk arrival at $corner"
}

proc short_master {master} {
  return [regsub {_ASAP7_75t_} $master _]
}

puts ""
puts "clock buffers at $corner: load (pin and wire cap, fF), delay (input to output, rising, ps) and output slew (ps), p10 p50 p90"
puts [format "%-18s %-8s %-6s %5s %20s %20s %20s %7s %7s" master kind zone count load delay slew "in slew" "wire"]
set buffer_groups [dict create]
foreach row $cell_rows {
  lassign $row master kind zone
  if {$kind in {unit register}} continue
  dict lappend buffer_groups [list $master $kind $zone] $row
}
foreach key [lsort [dict keys $buffer_groups]] {
  lassign $key master kind zone
  set rows [dict get $buffer_groups $key]
  set loads {}
  set delays {}
  set slews {}
  set input_slews {}
  set wires {}
  foreach row $rows {
    lappend loads [lindex $row 4]
    lappend delays [lindex $row 5]
    lappend input_slews [lindex $row 6]
    lappend slews [lindex $row 7]
    lappend wires [lindex $row 8]
  }
  puts [format "%-18s %-8s %-6s %5d %20s %20s %20s %7s %7s" [short_master $master] $kind $zone [llength $rows] \
    [spread $loads] [spread $delays] [spread $slews] [median_text $input_slews] [median_text $wires]]
}

# delay against load, per master over every role
# A least-squares line through the instances, read only up to the largest
# load seen, and the median delay of the instances in each load bin.
set load_bins {{0 5} {5 10} {10 20} {20 40} {40 80} {80 1000}}
puts ""
puts "clock buffers at $corner: delay against load (least-squares line through the instances; median delay by load bin, ps, count in brackets)"
puts [format "%-18s %5s %7s %8s %7s %7s %7s %7s %7s  %s" master count "at 0 fF" "ps/fF" "max fF" "@10fF" "@20fF" "@40fF" "@80fF" "bins 0-5 5-10 10-20 20-40 40-80 >80 fF"]
set master_groups [dict create]
foreach row $cell_rows {
  lassign $row master kind
  if {$kind in {unit register}} continue
  dict lappend master_groups $master $row
}
proc fit_line {points} {
  set count [llength $points]
  set sum_x 0.0
  set sum_y 0.0
  set sum_xx 0.0
  set sum_xy 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set sum_xx [expr {$sum_xx + $x * $x}]
    set sum_xy [expr {$sum_xy + $x * $y}]
  }
  set denominator [expr {$count * $sum_xx - $sum_x * $sum_x}]
  if {$count < 3 || abs($denominator) < 1e-9} {
    return {}
  }
  set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / $denominator}]
  return [list [expr {($sum_y - $slope * $sum_x) / $count}] $slope]
}
foreach master [lsort [dict keys $master_groups]] {
  set rows [dict get $master_groups $master]
  set points {}
  foreach row $rows {
    lappend points [list [lindex $row 4] [lindex $row 5]]
  }
  set line [fit_line $points]
  set bins {}
  foreach bin $load_bins {
    lassign $bin low high
    set inside {}
    foreach point $points {
      if {[lindex $point 0] >= $low && [lindex $point 0] < $high} {
        lappend inside [lindex $point 1]
      }
    }
    lappend bins [expr {[llength $inside] ? [format "%.1f(%d)" [quantile $inside 0.5] [llength $inside]] : "-"}]
  }
  set largest [quantile [lmap point $points {lindex $point 0}] 1.0]
  if {[llength $line]} {
    lassign $line intercept slope
    set readings {}
    foreach load {10 20 40 80} {
      lappend readings [expr {$load <= $largest ? [format %.1f [expr {$intercept + $load * $slope}]] : "-"}]
    }
    puts [format "%-18s %5d %7.1f %8.3f %7.1f %7s %7s %7s %7s  %s" [short_master $master] [llength $rows] $intercept $slope \
      $largest {*}$readings [join $bins " "]]
  } else {
    puts [format "%-18s %5d %7s %8s %7.1f %7s %7s %7s %7s  %s" [short_master $master] [llength $rows] - - $largest - - - - [join $bins " "]]
  }
}

puts ""
puts "dummy loads of the tree builder (output unconnected) at $corner"
dict for {master count} $dummies {
  puts [format "%-24s %5d" [short_master $master] $count]
}

# clock gates
puts ""
puts "clock gates at $corner: load (fF), fanout and CLK to GCLK delay (rising, ps), p10 p50 p90"
puts [format "%-18s %-8s %5s %20s %20s %20s %20s" master kind count load fanout delay "gclk slew"]
set gate_groups [dict create]
foreach row $cell_rows {
  lassign $row master kind
  if {$kind ni {unit register}} continue
  dict lappend gate_groups $master $row
}
if {![dict size $gate_groups]} {
  stop "no clock gate on the clock network of clk"
}
foreach master [lsort -dictionary [dict keys $gate_groups]] {
  set rows [dict get $gate_groups $master]
  set loads {}
  set fanouts {}
  set delays {}
  set slews {}
  foreach row $rows {
    lappend fanouts [lindex $row 3]
    lappend loads [lindex $row 4]
    lappend delays [lindex $row 5]
    lappend slews [lindex $row 7]
  }
  puts [format "%-18s %-8s %5d %20s %20s %20s %20s" [short_master $master] [lindex $rows 0 1] [llength $rows] \
    [spread $loads] [spread $fanouts 0] [spread $delays] [spread $slews]]
}
set gate_bins {{0 3} {3 6} {6 10} {10 20} {20 40} {40 1000}}
puts ""
puts "clock gates at $corner: median CLK to GCLK delay by load bin (ps, count in brackets)"
puts [format "%-18s %12s %12s %12s %12s %12s %12s %9s %8s" master "0-3 fF" "3-6 fF" "6-10 fF" "10-20 fF" "20-40 fF" ">40 fF" "at 0 fF" "ps/fF"]
foreach master [lsort -dictionary [dict keys $gate_groups]] {
  set points {}
  foreach row [dict get $gate_groups $master] {
    lappend points [list [lindex $row 4] [lindex $row 5]]
  }
  set line [format "%-18s" [short_master $master]]
  foreach bin $gate_bins {
    lassign $bin low high
    set inside {}
    foreach point $points {
      if {[lindex $point 0] >= $low && [lindex $point 0] < $high} {
        lappend inside [lindex $point 1]
      }
    }
    append line [format " %12s" [expr {[llength $inside] ? [format "%.1f(%d)" [quantile $inside 0.5] [llength $inside]] : "-"}]]
  }
  set fit [fit_line $points]
  if {[llength $fit]} {
    append line [format " %9.1f %8.3f" {*}$fit]
  }
  puts $line
}

# wires
set sink_file [open $folder/sinks.tsv w]
puts $sink_file "net\tzone\tdriver\tsink\tsink_master\tdistance_um\trouted_um\twire_delay_ps"
set wire_rows {}
set layer_lengths [dict create]
set net_file [open $folder/nets.tsv w]
puts $net_file "net\tzone\tdriver_kind\tlayer\tlength_um"
set unrouted {}
set unreached 0
foreach entry $nets {
  lassign $entry net driver_type driver zone driver_kind
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  lassign [wire_graph $wire] nodes edges layers
  set group "$zone $driver_kind"
  dict for {layer length} $layers {
    set previous [expr {[dict exists $layer_lengths $group $layer] ? [dict get $layer_lengths $group $layer] : 0.0}]
    dict set layer_lengths $group $layer [expr {$previous + $length}]
    puts $net_file [join [list [$net getName] $zone $driver_kind $layer [format %.2f $length]] "\t"]
  }
  if {$driver_type eq "port"} {
    set driver_box [$clock_port getBBox]
    set driver_name clk
    set driver_arrival 0.0
    set port_pin [sta::find_pin clk]
    if {$port_pin ne "NULL" && $port_pin ne ""} {
      set driver_arrival [arrival $port_pin]
    }
  } else {
    set driver_box [$driver getBBox]
    set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set driver_arrival [arrival [sta_pin $driver]]
  }
  if {$driver_arrival eq ""} continue
  lassign [centre $driver_box] driver_x driver_y
  set lengths [path_lengths $edges [nearest_node $nodes $driver_box]]
  foreach sink [$net getITerms] {
    if {[$sink isOutputSignal]} continue
    set sink_arrival [arrival [sta_pin $sink]]
    if {$sink_arrival eq ""} continue
    set sink_box [$sink getBBox]
    lassign [centre $sink_box] sink_x sink_y
    set distance [expr {(abs($sink_x - $driver_x) + abs($sink_y - $driver_y)) / double($dbu)}]
    set node [nearest_node $nodes $sink_box]
    set routed ""
    if {[dict exists $lengths $node]} {
      set routed [dict get $lengths $node]
    } else {
      incr unreached
    }
    set delay [expr {$sink_arrival - $driver_arrival}]
    set sink_master [short_master [[[$sink getInst] getMaster] getName]]
    lappend wire_rows [list $zone $distance $routed $delay]
    puts $sink_file [join [list [$net getName] $zone $driver_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]" \
      $sink_master [format %.2f $distance] [expr {$routed eq "" ? "" : [format %.2f $routed]}] [format %.2f $delay]] "\t"]
  }
}
close $sink_file
close $net_file
if {[llength $unrouted]} {
  stop "[llength $unrouted] clock nets have no wire, first [lindex $unrouted 0]"
}
if {![llength $wire_rows]} {
  stop "no clock sink has a rising clk arrival at $corner"
}
if {$unreached} {
  puts "$unreached sinks not reached through their net's wire graph, routed length left out"
}

puts ""
puts "clock wires at $corner: wire delay (sink pin arrival less driver pin arrival, rising) by driver-to-sink distance"
puts "median figures; ps/10um on the Manhattan distance and on the routed length from the driver pin"
puts [format "%-6s %-9s %6s %9s %9s %9s %9s %9s %9s" zone "bin (um)" sinks distance routed "delay" "p90 delay" "ps/10um" "ps/10um"]
puts [format "%-6s %-9s %6s %9s %9s %9s %9s %9s %9s" "" "" "" "um" "um" ps ps manhattan routed]
set distance_bins {{0 10} {10 25} {25 50} {50 100} {100 10000}}
foreach zone {trunk below} {
  foreach bin $distance_bins {
    lassign $bin low high
    set distances {}
    set routes {}
    set delays {}
    set rates {}
    set routed_rates {}
    foreach row $wire_rows {
      lassign $row row_zone distance routed delay
      if {$row_zone ne $zone || $distance < $low || $distance >= $high} continue
      lappend distances $distance
      lappend delays $delay
      if {$distance > 0.5} {
        lappend rates [expr {10 * $delay / $distance}]
      }
      if {$routed ne ""} {
        lappend routes $routed
        if {$routed > 0.5} {
          lappend routed_rates [expr {10 * $delay / $routed}]
        }
      }
    }
    set label [expr {$high > 1000 ? ">$low" : "$low-$high"}]
    if {![llength $delays]} {
      puts [format "%-6s %-9s %6d" $zone $label 0]
      continue
    }
    puts [format "%-6s %-9s %6d %9s %9s %9s %9.1f %9s %9s" $zone $label [llength $delays] [median_text $distances] \
      [median_text $routes] [median_text $delays 2] [quantile $delays 0.9] [median_text $rates 2] [median_text $routed_rates 2]]
  }
}

puts ""
puts "clock wires at $corner: routed length by layer (um, share), by zone and driver"
foreach zone {trunk below} {
  set zone_total 0.0
  foreach group [lsort [dict keys $layer_lengths]] {
    if {[lindex $group 0] ne $zone} continue
    set total 0.0
    dict for {layer length} [dict get $layer_lengths $group] {
      set total [expr {$total + $length}]
    }
    set zone_total [expr {$zone_total + $total}]
    set line [format "%-6s %-9s %9.1f:" {*}$group $total]
    foreach layer [lsort -dictionary [dict keys [dict get $layer_lengths $group]]] {
      set length [dict get $layer_lengths $group $layer]
      append line [format " %s %.1f (%.1f%%)" $layer $length [expr {100 * $length / $total}]]
    }
    puts $line
  }
  if {$zone_total <= 0} {
    stop "no routed length on the $zone nets"
  }
}
puts ""
puts "clock costs read at $corner: [llength $cell_rows] clock cells, [llength $wire_rows] sinks, tables in $folder"
