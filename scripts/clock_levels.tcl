# clock insertion by level
# Each sink's clock path is split at the inputs of the cells that start a
# level: the port buffer, the trunk from the root, the unit gate copy, its
# tree, and the register gate copy with the clock pin. Reported at one scene
# from the timer's latest rising arrivals, for the budget in the physical plan.
proc clock_level_arrival {pin scene} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$scene\\M.* clk \\^ \\(clock prop" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc clock_level_kind {cell} {
  set master [get_property $cell ref_name]
  set name [get_full_name $cell]
  if {[regexp {(^|/)clock_delay[0-9]*$} $name]} {
    return delay
  }
  if {[regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} {
    return unit
  }
  if {[regexp {^ICG} $master]} {
    return register
  }
  return buffer
}

proc report_clock_levels {scene} {
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -quiet -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
      lappend sinks $pin
    }
  }
  sta::worst_slack_cmd max
  set input_arrival {}
  set totals {}
  foreach sink $sinks {
    if {[regexp {^ICG} [get_property [get_cells -of_objects $sink] ref_name]]} continue
    set sink_arrival [clock_level_arrival $sink $scene]
    if {$sink_arrival eq ""} continue

    # cells from the sink up to the port
    set chain {}
    set net [get_nets -of_objects $sink]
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
      set chain [linsert $chain 0 [list $cell $input]]
      set net [get_nets -of_objects $input]
    }

    # level boundaries
    set level port
    set start 0.0
    set delays {}
    set kind_seen {}
    set delay_cells 0
    foreach entry $chain {
      lassign $entry cell input
      set key [get_full_name $input]
      if {![dict exists $input_arrival $key]} {
        dict set input_arrival $key [clock_level_arrival $input $scene]
      }
      set arrival [dict get $input_arrival $key]
      set kind [clock_level_kind $cell]
      if {$kind eq "delay"} {
        incr delay_cells
        continue
      }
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
      if {$next ne $level && $arrival ne ""} {
        dict set delays $level [expr {[expr {[dict exists $delays $level] ? [dict get $delays $level] : 0.0}] + $arrival - $start}]
        set start $arrival
        set level $next
        lappend kind_seen $level
      }
    }
    dict set delays $level [expr {[expr {[dict exists $delays $level] ? [dict get $delays $level] : 0.0}] + $sink_arrival - $start}]
    set path_kind [join [linsert $kind_seen 0 port] -]
    dict lappend totals $path_kind [list $sink_arrival $delay_cells $delays]
  }

  puts "clock insertion by level at $scene (ps; mean over the sinks of each path kind)"
  puts [format "%-40s %6s %8s %8s %7s %7s %7s %7s %7s %7s" path sinks mean max port trunk unit unit_tree register delays]
  dict for {path_kind entries} $totals {
    set count [llength $entries]
    set sum 0.0
    set max 0.0
    set chain_cells 0
    set level_sum [dict create port 0.0 trunk 0.0 unit 0.0 unit_tree 0.0 register 0.0]
    foreach entry $entries {
      lassign $entry arrival cells delays
      set sum [expr {$sum + $arrival}]
      set max [expr {max($max, $arrival)}]
      incr chain_cells $cells
      dict for {level value} $delays {
        dict set level_sum $level [expr {[dict get $level_sum $level] + $value}]
      }
    }
    set line [format "%-40s %6d %8.1f %8.1f" $path_kind $count [expr {$sum / $count}] $max]
    foreach level {port trunk unit unit_tree register} {
      append line [format " %7.1f" [expr {[dict get $level_sum $level] / $count}]]
    }
    append line [format " %7.2f" [expr {double($chain_cells) / $count}]]
    puts $line
  }
}
