source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not '$corner'"
}
set database $::env(DELAY_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
set table $::env(DELAY_OUT)
if {![file isdirectory [file dirname $table]]} {
  stop "no folder for $table"
}

set ::clock_tree_built 1
load_stage $database
set block [ord::get_db_block]
estimate_parasitics -placement
sta::worst_slack_cmd max

set delay_insts {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)clock_delay[0-9_]*$} [$inst getName]]} {
    lappend delay_insts [sta::find_instance [$inst getName]]
  }
}
if {[llength $delay_insts] == 0} {
  stop "no clock_delay cell in $database"
}

# latest rising arrival of clk at a pin
proc rise_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$::corner\\M.* clk \\^ \\(clock prop" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc is_delay_cell {cell} {
  regexp {(^|/)clock_delay[0-9_]*$} [get_full_name $cell]
}

proc driver_cell {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[regexp {/(CLK|A)$} [get_full_name $pin]]} {
      return $pin
    }
  }
  stop "no clock input on [get_full_name $cell]"
}

proc clock_output {cell} {
  set pin [get_pins -of_objects $cell -filter "direction==output"]
  if {[llength $pin] != 1} {
    stop "no single output on [get_full_name $cell]"
  }
  return $pin
}

proc load_pins {net} {
  get_pins -quiet -of_objects $net -filter "direction==input"
}

proc pin_kind {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[is_delay_cell $cell]} {
    return delay
  } elseif {[regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} {
    return unit_gate
  } elseif {[regexp {^ICG} $master]} {
    return register_gate
  } elseif {[regexp {^(BUF|INV)} $master]} {
    return buffer
  } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  return register
}

# register and macro clock pins
set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

# arrival and chain delay above every sink
# A sink's natural arrival is its arrival less the delay of every delay cell
# on its path from the port, input pin to output pin. The load that a chain
# takes off its driver is not put back, so this reads a little early.
set cell_delay {}
proc delay_of {cell} {
  set key [get_full_name $cell]
  if {![dict exists $::cell_delay $key]} {
    set from [rise_arrival [clock_input $cell]]
    set to [rise_arrival [clock_output $cell]]
    if {$from eq "" || $to eq ""} {
      stop "no clk arrival through $key"
    }
    dict set ::cell_delay $key [expr {$to - $from}]
  }
  return [dict get $::cell_delay $key]
}

# The chain right above a register gate on the trunk is the matched delay,
# which the stage inserts before it sets the balancing target.
proc path_above {pin} {
  set total 0.0
  set matched 0.0
  set run 0.0
  set below_register_gate 0
  set branch trunk
  set ancestors {}
  set net [get_nets -of_objects $pin]
  while {[set cell [driver_cell $net]] ne ""} {
    set master [get_property $cell ref_name]
    if {[is_delay_cell $cell]} {
      set delay [delay_of $cell]
      set total [expr {$total + $delay}]
      if {$below_register_gate} {
        set run [expr {$run + $delay}]
      }
    } else {
      if {$below_register_gate} {
        set matched $run
        set below_register_gate 0
      }
      if {[regexp {^ICG} $master] && ![regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} {
        set below_register_gate 1
        set run 0.0
      } elseif {$branch eq "trunk" && [regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} {
        set branch [regsub {_clone[0-9]+$} [get_full_name $cell] ""]
      }
      set ancestors [linsert $ancestors 0 [get_full_name $cell]]
    }
    set net [get_nets -of_objects [clock_input $cell]]
  }
  if {$branch ne "trunk"} {
    set matched 0.0
  }
  return [list $total $matched $branch $ancestors]
}

set natural {}
set sink_count 0
set other_clock 0
set sink_file [open [file rootname $table].sinks.tsv w]
puts $sink_file [join {sink arrival chain_delay matched_delay branch ancestors} \t]
foreach pin $sinks {
  if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [rise_arrival $pin]
  if {$arrival eq ""} {
    incr other_clock
    continue
  }
  incr sink_count
  lassign [path_above $pin] above matched branch ancestors
  dict set natural [get_full_name $pin] [list $arrival [expr {$arrival - $above}] $branch]
  puts $sink_file [join [list [get_full_name $pin] [format %.2f $arrival] [format %.2f $above] [format %.2f $matched] \
    $branch [join $ancestors ,]] \t]
}
close $sink_file
if {$sink_count == 0} {
  stop "no clk sink with an arrival in $database"
}
set natural_sorted [lsort -real [lmap entry [dict values $natural] {lindex $entry 1}]]
set actual_sorted [lsort -real [lmap entry [dict values $natural] {lindex $entry 0}]]
set percentile_index [expr {int($sink_count * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]

# the unit a group of sinks belongs to, by the first two levels of its most
# common hierarchy
proc sink_unit {pins} {
  set counts {}
  foreach pin $pins {
    set levels [lrange [split [get_full_name [get_cells -of_objects $pin]] /] 0 end-1]
    set unit [expr {[llength $levels] ? [join [lrange $levels 0 1] /] : "top"}]
    dict incr counts $unit
  }
  set best ""
  set best_count 0
  dict for {unit count} $counts {
    if {$count > $best_count} {
      set best $unit
      set best_count $count
    }
  }
  return $best
}

proc leaves_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach pin [load_pins $net] {
      if {[pin_kind $pin] in {register macro}} {
        if {[regexp {(CLK|clk)$} [get_full_name $pin]]} {
          lappend leaves $pin
        }
      } else {
        set cell [get_cells -of_objects $pin]
        # the builder's dummy loads have no output net
        set output [get_nets -quiet -of_objects [clock_output $cell]]
        if {[llength $output] && $output ne "NULL" && [get_full_name [clock_input $cell]] eq [get_full_name $pin]} {
          lappend queue $output
        }
      }
    }
  }
  return $leaves
}

# chains
# A chain starts at a delay cell whose driver is no delay cell and runs down
# while the next cell is the single load and a delay cell.
set file [open $table w]
puts $file [join {chain cells masters drives branch register_gate unit sinks input_arrival chain_delay latest natural_latest} \t]
set chain_total 0
set cells_total 0
set summary_kind {}
set summary_branch {}
set summary_master {}
set summary_unit {}
foreach cell $delay_insts {
  set input [clock_input $cell]
  set above [driver_cell [get_nets -of_objects $input]]
  if {$above ne "" && [is_delay_cell $above]} continue

  set chain [list $cell]
  set last $cell
  while {1} {
    set loads [load_pins [get_nets -of_objects [clock_output $last]]]
    if {[llength $loads] != 1} break
    set next [get_cells -of_objects $loads]
    if {![is_delay_cell $next]} break
    lappend chain $next
    set last $next
  }
  set masters [lmap member $chain {get_property $member ref_name}]

  set output_net [get_nets -of_objects [clock_output $last]]
  set kinds {}
  foreach pin [load_pins $output_net] {
    dict incr kinds [pin_kind $pin]
  }
  set drives [join [lmap {kind count} $kinds {format "%s:%d" $kind $count}] ,]

  # unit gate and register gate above the chain
  set branch trunk
  set register_gate -
  set net [get_nets -of_objects $input]
  while {[set driver [driver_cell $net]] ne ""} {
    set master [get_property $driver ref_name]
    if {[regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} {
      set branch [get_full_name $driver]
      break
    } elseif {[regexp {^ICG} $master] && $register_gate eq "-"} {
      set register_gate [get_full_name $driver]
    }
    set net [get_nets -of_objects [clock_input $driver]]
  }

  set leaves [leaves_below $output_net]
  if {[llength $leaves] == 0} {
    stop "chain at [get_full_name $cell] has no sink below it"
  }
  set latest ""
  foreach pin $leaves {
    set arrival [rise_arrival $pin]
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  set from [rise_arrival $input]
  set to [rise_arrival [clock_output $last]]
  if {$from eq "" || $to eq "" || $latest eq ""} {
    stop "no clk arrival along the chain at [get_full_name $cell]"
  }
  set delay [expr {$to - $from}]
  set unit [sink_unit $leaves]
  set kind [lindex [dict keys $kinds] 0]
  if {[dict size $kinds] > 1} {
    set kind mixed
  }

  puts $file [join [list [get_full_name $cell] [llength $chain] [join $masters ,] $drives $branch $register_gate $unit \
    [llength $leaves] [format %.1f $from] [format %.1f $delay] [format %.1f $latest] [format %.1f [expr {$latest - $delay}]]] \t]
  incr chain_total
  incr cells_total [llength $chain]
  dict incr summary_kind $kind [llength $chain]
  dict incr summary_branch [regsub {_clone[0-9]+$} $branch ""] [llength $chain]
  dict incr summary_unit $unit [llength $chain]
  foreach master $masters {
    dict incr summary_master $master
  }
}
close $file

if {$cells_total != [llength $delay_insts]} {
  stop "chains hold $cells_total cells, the database [llength $delay_insts]"
}

puts "delay cells in $database: [llength $delay_insts] in $chain_total chains"
puts "clock pins without a clk arrival (pclk): $other_clock"
puts [format "clk sinks %d, at %s: arrival %.1f-%.1f ps, %s percentile %.1f ps; without the chains %.1f-%.1f ps, percentile %.1f ps" \
  $sink_count $corner [lindex $actual_sorted 0] [lindex $actual_sorted end] $::env(CTS_BALANCE_PERCENTILE) \
  [lindex $actual_sorted $percentile_index] [lindex $natural_sorted 0] [lindex $natural_sorted end] \
  [lindex $natural_sorted $percentile_index]]
foreach {title summary} [list "by what the chain drives" $summary_kind "by cell" $summary_master \
    "by unit gate above" $summary_branch "by unit of the sinks" $summary_unit] {
  puts "delay cells $title"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $summary] {
    puts [format "  %-60s %5d" $key $count]
  }
}

# each unit gate's sinks, with and without the chains
set branches {}
dict for {name entry} $natural {
  lassign $entry arrival bare branch
  dict lappend branches $branch [list $arrival $bare]
}
puts "sinks by unit gate above (ps at $corner)"
puts [format "  %-44s %6s %8s %8s %8s %8s" branch sinks mean max bare_mean bare_max]
foreach branch [lsort [dict keys $branches]] {
  set entries [dict get $branches $branch]
  set count [llength $entries]
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set bare [lmap entry $entries {lindex $entry 1}]
  puts [format "  %-44s %6d %8.1f %8.1f %8.1f %8.1f" $branch $count \
    [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$bare] / $count}] [tcl::mathfunc::max {*}$bare]]
}
puts "chains written to $table"
