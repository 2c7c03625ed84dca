source flow/load.tcl
source scripts/clock_levels.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# latest clk arrival at a pin for one edge, kept per pin
# an inverter flips the edge that the next pin is read on
proc branch_arrival {pin edge {required 1}} {
  global arrival_cache corner
  set key "[get_full_name $pin] $edge"
  if {[info exists arrival_cache($key)]} {
    return $arrival_cache($key)
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$corner\\M.* clk \\^ \\(clock prop" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  if {$latest eq "" && $required} {
    stop "no clk arrival at [get_full_name $pin] ($edge)"
  }
  set arrival_cache($key) $latest
  return $latest
}

proc pin_slew {pin edge} {
  return [expr {[[lindex [$pin vertices] 0] slew $edge max] * 1e12}]
}

proc net_load {net} {
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

proc net_fanout {net} {
  return [llength [get_pins -of_objects $net -filter "direction==input"]]
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    stop "no shape for [get_full_name $pin]"
  }
  return [list $x $y]
}

# sum of the routed segments of a net, in um
proc routed_length {net} {
  set wire [[sta::sta_to_db_net $net] getWire]
  if {$wire eq "NULL"} {
    stop "[get_full_name $net] has no routed wire"
  }
  set decoder $::wire_decoder
  $decoder begin $wire
  set length 0
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                      $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  return [expr {double($length) / $::units}]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# inputs
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not '$corner'"
}
set database $::env(BRANCHES_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
set spef $::env(BRANCHES_SPEF)
if {![file exists $spef]} {
  stop "no parasitics file $spef"
}
set out_dir $::env(BRANCHES_DIR)

read_libraries
read_db $database
set_thread_count 4
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$database is not routed"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $spef
puts "database [file tail $database], parasitics [file tail $spef], corner $corner"

source flow/trunk.tcl
if {[catch {trunk::check_parasitics $corner} message]} {
  stop $message
}

# sinks as in scripts/clock_levels.tcl
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
    lappend sinks $pin
  }
}
sta::worst_slack_cmd max
set source_arrival ""

set levels {port trunk unit unit_tree register}
set parts {cell wire count delay_cell delay_wire delay_count}
set records {}
set masters {}
foreach sink $sinks {
  if {[regexp {^ICG} [get_property [get_cells -of_objects $sink] ref_name]]} continue
  set sink_name [get_full_name $sink]
  set sink_arrival [branch_arrival $sink rise 0]
  if {$sink_arrival eq ""} continue

  # cells from the sink up to the port
  set chain {}
  set sink_net [get_nets -of_objects $sink]
  set net $sink_net
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[regexp {/(CLK|A)$} [get_full_name $pin]]} {
        set input $pin
      }
    }
    if {$input eq ""} break
    set chain [linsert $chain 0 [list $cell $input $driver]]
    set net [get_nets -of_objects $input]
  }
  if {![llength $chain]} {
    stop "no clock cell in front of $sink_name"
  }
  if {$source_arrival eq ""} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_top_level_port]} {
        set source_arrival [branch_arrival $pin rise]
        puts "clock source [get_full_name $pin]"
      }
    }
    $pins finish
    if {$source_arrival eq ""} {
      stop "no port in front of $sink_name"
    }
  }

  # levels as clock_levels.tcl sets them, with each cell's output wire kept
  # on the cell's own level
  set level port
  set seen {}
  set edge rise
  set sums {}
  foreach item $levels {
    foreach part $parts {
      dict set sums $item $part 0.0
    }
  }
  set cells {}
  set first_input [branch_arrival [lindex $chain 0 1] rise]
  dict set sums port wire [expr {$first_input - $source_arrival}]
  for {set i 0} {$i < [llength $chain]} {incr i} {
    lassign [lindex $chain $i] cell input output
    set master [get_property $cell ref_name]
    dict incr masters $master
    set kind [clock_level_kind $cell]
    if {$kind ne "delay"} {
      set next $level
      if {$kind eq "unit"} {
        set next unit
      } elseif {$kind eq "register"} {
        set next register
      } elseif {$level eq "port" && $kind eq "buffer"} {
        set next trunk
      } elseif {$level eq "unit" && $kind eq "buffer"} {
        set next unit_tree
      }
      if {$next ne $level} {
        set level $next
        lappend seen $level
      }
    }
    set input_edge $edge
    set input_arrival [branch_arrival $input $edge]
    if {[regexp {^INV} $master]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set output_arrival [branch_arrival $output $edge]
    if {$i + 1 < [llength $chain]} {
      set next_arrival [branch_arrival [lindex $chain [expr {$i + 1}] 1] $edge]
    } else {
      set next_arrival [branch_arrival $sink $edge]
    }
    set prefix [expr {$kind eq "delay" ? "delay_" : ""}]
    dict set sums $level ${prefix}cell [expr {[dict get $sums $level ${prefix}cell] + $output_arrival - $input_arrival}]
    dict set sums $level ${prefix}wire [expr {[dict get $sums $level ${prefix}wire] + $next_arrival - $output_arrival}]
    dict set sums $level ${prefix}count [expr {[dict get $sums $level ${prefix}count] + 1}]
    lappend cells [list [get_full_name $cell] $master $kind $level $input $output $input_edge $edge $input_arrival $output_arrival $next_arrival]
  }
  if {$edge ne "rise"} {
    stop "$sink_name is reached on a falling edge"
  }
  set total $source_arrival
  foreach item $levels {
    foreach part {cell wire delay_cell delay_wire} {
      set total [expr {$total + [dict get $sums $item $part]}]
    }
  }
  if {abs($total - $sink_arrival) > 0.01} {
    stop [format "%s: levels add up to %.2f ps, not its arrival %.2f ps" $sink_name $total $sink_arrival]
  }
  set path_kind [join [linsert $seen 0 port] -]
  lappend records [dict create sink $sink net $sink_net arrival $sink_arrival kind $path_kind sums $sums cells $cells]
}
if {![llength $records]} {
  stop "no sink has a propagated clk arrival at $corner"
}
set main_kind port-trunk-unit-unit_tree-register
set sorted {}
foreach record [lsort -real -decreasing -index 0 [lmap record $records {list [dict get $record arrival] $record}]] {
  lappend sorted [lindex $record 1]
}
set records $sorted
set main {}
foreach record $records {
  if {[dict get $record kind] eq $main_kind} {
    lappend main $record
  }
}
if {![llength $main]} {
  stop "no sink on the path kind $main_kind"
}
puts "clk source arrival [format %.1f $source_arrival] ps, [llength $records] sinks, [llength $main] on $main_kind"
puts "cells on the sinks' paths by master: [lsort -stride 2 -index 1 -integer -decreasing $masters]"

# level means of a group
proc level_means {group} {
  set means {}
  foreach item $::levels {
    foreach part $::parts {
      set values {}
      foreach record $group {
        lappend values [dict get $record sums $item $part]
      }
      dict set means $item $part [mean $values]
    }
  }
  set arrivals {}
  foreach record $group {
    lappend arrivals [dict get $record arrival]
  }
  dict set means arrival [mean $arrivals]
  return $means
}

proc latest_share {group} {
  return [lrange $group 0 [expr {int(ceil([llength $group] / 100.0)) - 1}]]
}

proc print_levels {title means} {
  puts ""
  puts "$title: mean arrival [format %.1f [dict get $means arrival]] ps"
  puts [format "%-10s %6s %8s %8s %8s %6s %8s %8s %8s" level cells cell wire total delays "d cell" "d wire" "+delays"]
  set sum 0.0
  foreach item $::levels {
    set cell [dict get $means $item cell]
    set wire [dict get $means $item wire]
    set delay [expr {[dict get $means $item delay_cell] + [dict get $means $item delay_wire]}]
    set sum [expr {$sum + $cell + $wire + $delay}]
    puts [format "%-10s %6.2f %8.1f %8.1f %8.1f %6.2f %8.1f %8.1f %8.1f" $item [dict get $means $item count] \
      $cell $wire [expr {$cell + $wire}] [dict get $means $item delay_count] [dict get $means $item delay_cell] \
      [dict get $means $item delay_wire] [expr {$cell + $wire + $delay}]]
  }
  puts [format "%-10s %6s %8s %8s %8s %6s %8s %8s %8.1f" sum "" "" "" "" "" "" "" [expr {$sum + $::source_arrival}]]
}

proc print_excess {title late all} {
  puts ""
  puts "$title: latest 1% minus the mean, [format %.1f [expr {[dict get $late arrival] - [dict get $all arrival]}]] ps"
  puts [format "%-10s %8s %8s %8s %8s %8s" level cell wire "d cell" "d wire" total]
  foreach item $::levels {
    set values {}
    foreach part {cell wire delay_cell delay_wire} {
      lappend values [expr {[dict get $late $item $part] - [dict get $all $item $part]}]
    }
    puts [format "%-10s %8.1f %8.1f %8.1f %8.1f %8.1f" $item {*}$values [tcl::mathop::+ {*}$values]]
  }
}

# cell and wire by level
set groups [list "$main_kind, all [llength $main]" $main \
  "$main_kind, latest [llength [latest_share $main]]" [latest_share $main] \
  "all sinks, all [llength $records]" $records \
  "all sinks, latest [llength [latest_share $records]]" [latest_share $records]]
set group_means {}
foreach {title group} $groups {
  dict set group_means $title [level_means $group]
  print_levels $title [dict get $group_means $title]
}
set titles [dict keys $group_means]
print_excess "$main_kind" [dict get $group_means [lindex $titles 1]] [dict get $group_means [lindex $titles 0]]
print_excess "all sinks" [dict get $group_means [lindex $titles 3]] [dict get $group_means [lindex $titles 2]]
set main_mean [dict get $group_means [lindex $titles 0] arrival]
puts ""
puts [format "latest sink %.1f ps, %.1f ps above the %s mean" [dict get [lindex $records 0] arrival] \
  [expr {[dict get [lindex $records 0] arrival] - $main_mean}] $main_kind]

# the branch of each late sink
proc branch {record} {
  set trunk_leaf {- -}
  set unit {- - 0}
  set register {- - 0}
  set tree 0
  set tree_delays 0
  foreach entry [dict get $record cells] {
    lassign $entry name master kind level input output
    if {$kind eq "delay"} {
      if {$level eq "unit_tree"} {
        incr tree_delays
      }
      continue
    }
    switch $level {
      trunk {
        set trunk_leaf [list $name $master]
      }
      unit {
        if {[lindex $unit 0] eq "-"} {
          set unit [list $name $master [net_fanout [get_nets -of_objects $output]]]
        }
      }
      unit_tree {
        incr tree
      }
      register {
        if {$kind eq "register"} {
          set register [list $name $master [net_fanout [get_nets -of_objects $output]]]
        }
      }
    }
  }
  set sink [dict get $record sink]
  set net [dict get $record net]
  set last [lindex [dict get $record cells] end]
  lassign [pin_location [lindex $last 5]] driver_x driver_y
  lassign [pin_location $sink] sink_x sink_y
  set distance [expr {double(abs($driver_x - $sink_x) + abs($driver_y - $sink_y)) / $::units}]
  return [dict create trunk_leaf $trunk_leaf unit $unit tree $tree tree_delays $tree_delays register $register \
    distance $distance length [routed_length $net] slew [pin_slew $sink rise] driver [lindex $last 0]]
}

set late [latest_share $records]
set wire_decoder [odb::new_dbWireDecoder]
puts ""
puts "latest [llength $late] sinks (1% of [llength $records]), by arrival"
set table_file [open $out_dir/clock_branches_$corner.tsv w]
puts $table_file [join {rank sink arrival over_mean kind trunk_leaf trunk_master unit unit_master unit_fanout tree tree_delays
  register register_master register_fanout last_driver distance_um routed_um slew_ps} \t]
set rank 0
set unit_count {}
set leaf_count {}
set register_count {}
set kind_count {}
set distances {}
set lengths {}
set slews {}
set trees {}
foreach record $late {
  incr rank
  set info [branch $record]
  set over [expr {[dict get $record arrival] - $main_mean}]
  set row [list $rank [get_full_name [dict get $record sink]] [format %.1f [dict get $record arrival]] [format %.1f $over] \
    [dict get $record kind] {*}[dict get $info trunk_leaf] {*}[dict get $info unit] [dict get $info tree] \
    [dict get $info tree_delays] {*}[dict get $info register] [dict get $info driver] [format %.1f [dict get $info distance]] \
    [format %.1f [dict get $info length]] [format %.1f [dict get $info slew]]]
  puts $table_file [join $row \t]
  puts [join $row " "]
  dict incr unit_count [lindex [dict get $info unit] 0]
  dict incr leaf_count [lindex [dict get $info trunk_leaf] 0]
  dict incr register_count [lindex [dict get $info register] 0]
  dict incr kind_count [dict get $record kind]
  lappend distances [dict get $info distance]
  lappend lengths [dict get $info length]
  lappend slews [dict get $info slew]
  lappend trees [dict get $info tree]
}
close $table_file

# where the late sinks concentrate
set all_unit {}
set all_leaf {}
foreach record $records {
  set unit -
  set leaf -
  foreach entry [dict get $record cells] {
    lassign $entry name master kind level
    if {$kind eq "delay"} continue
    if {$level eq "trunk"} {
      set leaf $name
    } elseif {$level eq "unit" && $unit eq "-"} {
      set unit $name
    }
  }
  dict incr all_unit $unit
  dict incr all_leaf $leaf
}
puts ""
puts [format "late sinks: mean last-net distance %.1f um, routed %.1f um, clock-pin slew %.1f ps, unit tree depth %.2f" \
  [mean $distances] [mean $lengths] [mean $slews] [mean $trees]]
puts "late sinks by path kind: [lsort -stride 2 -index 1 -integer -decreasing $kind_count]"
foreach {title counts totals} [list "unit-gate copy" $unit_count $all_unit "trunk leaf" $leaf_count $all_leaf \
                                 "register-gate copy" $register_count {}] {
  puts ""
  puts "late sinks by $title ([dict size $counts] distinct)"
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    set of [expr {[dict exists $totals $name] ? " of [dict get $totals $name] sinks" : ""}]
    puts "  $count $name$of"
  }
}

# level split over every sink of the unit-gate copies that the late sinks hang on
set by_unit {}
foreach record $records {
  foreach entry [dict get $record cells] {
    lassign $entry name master kind level
    if {$kind eq "unit" && [dict exists $unit_count $name]} {
      dict lappend by_unit $name $record
      break
    }
  }
}
puts ""
puts "sinks of those unit-gate copies, mean cell / wire by level in ps (delay cells in the cell figure)"
puts [format "%-48s %5s %7s %13s %13s %13s %13s" copy sinks mean trunk unit unit_tree register]
foreach {name group} [concat $by_unit [list "all of $main_kind" $main]] {
  set means [level_means $group]
  set line [format "%-48s %5d %7.1f" $name [llength $group] [dict get $means arrival]]
  foreach item {trunk unit unit_tree register} {
    set cell [expr {[dict get $means $item cell] + [dict get $means $item delay_cell]}]
    set wire [expr {[dict get $means $item wire] + [dict get $means $item delay_wire]}]
    append line [format " %6.1f/%-6.1f" $cell $wire]
  }
  puts $line
}

# the latest sink's path
set latest [lindex $records 0]
puts ""
puts "latest sink [get_full_name [dict get $latest sink]] at [format %.1f [dict get $latest arrival]] ps"
puts [format "%-10s %-52s %-26s %8s %8s %7s %7s %7s %7s %7s %7s" level cell master in out cell wire load "in slew" "out slew" fanout]
foreach entry [dict get $latest cells] {
  lassign $entry name master kind level input output input_edge edge input_arrival output_arrival next_arrival
  set net [get_nets -of_objects $output]
  puts [format "%-10s %-52s %-26s %8.1f %8.1f %7.1f %7.1f %7.2f %7.1f %7.1f %7d" \
    [expr {$kind eq "delay" ? "$level/d" : $level}] $name $master $input_arrival $output_arrival \
    [expr {$output_arrival - $input_arrival}] [expr {$next_arrival - $output_arrival}] [net_load $net] \
    [pin_slew $input $input_edge] [pin_slew $output $edge] [net_fanout $net]]
}
puts [format "%-10s %-52s %8.1f ps, slew %.1f ps" sink [get_full_name [dict get $latest sink]] [dict get $latest arrival] \
  [pin_slew [dict get $latest sink] rise]]
puts "clock branches read at $corner"
