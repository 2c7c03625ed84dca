source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach setting {SPLIT_ODB SPLIT_DIR SPLIT_TEST} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    stop "$setting is not set"
  }
}
set database $::env(SPLIT_ODB)
set folder $::env(SPLIT_DIR)
set test $::env(SPLIT_TEST)
set spef $folder/clu.spef
set dump $folder/$test.vcd
set log $folder/$test.dump.log
set split_levels [expr {[info exists ::env(SPLIT_LEVELS)] ? $::env(SPLIT_LEVELS) : ""}]
if {$split_levels eq ""} {
  set split_levels 0
} elseif {$split_levels ni {0 1}} {
  stop "SPLIT_LEVELS is $split_levels, not 0 or 1"
}
foreach file [list $database $spef $dump $log] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

read_libraries
read_db $database
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $spef

# The tree builder's escaped names are made plain, as for the power ratios,
# so that the dump finds its buffers.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0 && ![$inst rename [string map {"\\/" "/"} $name]]} {
    stop "instance $name clashes with its plain name"
  }
}

# activity
# read_vcd takes a dump cut short without complaint, so the dump must end
# exactly at the end of its window.
set window_end ""
set file [open $log]
foreach line [split [read $file] \n] {
  regexp {^FIGURE \S+_end_ns (\S+)$} $line -> window_end
}
close $file
set file [open $dump]
seek $file [expr {max(0, [file size $dump] - 64)}]
set last [lindex [split [string trim [read $file]] \n] end]
close $file
if {$window_end eq "" || $last ne "#[expr {round($window_end * 1000)}]"} {
  stop "$dump does not end at the end of its window ($window_end ns), its last line is $last"
}
read_vcd -scope power_ratio/bench/dut $dump

sta::redirect_string_begin
report_activity_annotation
set report [sta::redirect_string_end]
set origins {}
foreach line [split [string trim $report] \n] {
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> origin count]} {
    stop "unread line in the annotation report: $line"
  }
  dict set origins $origin $count
}
if {![dict exists $origins vcd]} {
  stop "no pin of the netlist is in $dump"
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated [expr {100.0 * [dict get $origins vcd] / $pins}]
if {$annotated < 95.0} {
  stop [format "only %.1f%% of pins have activity from %s" $annotated $dump]
}

# totals by the analyser's own groups
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  stop "design_power gave [llength $groups] figures, not 24"
}
foreach {group offset} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
  set analyser($group) [lrange $groups $offset [expr {$offset + 3}]]
}
set cell_total [lmap all $analyser(total) macro $analyser(macro) {expr {$all - $macro}}]
if {[lindex $cell_total 3] <= 0} {
  stop "no standard-cell power"
}

# drivers of the memories' inputs
# A macro's own power (its pins' internal energy, the nets it drives and its
# leakage) is taken off the total. The nets into its inputs are charged to
# the cells that drive them, so their switching power is split out here.
# Clock pins are left to the clock network.
set memory_drivers {}
set multiple_outputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} continue
    if {[llength [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] clocks]]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
        dict set memory_drivers [[$driver getInst] getName] 1
      }
    }
  }
}

# instances by kind
puts "splitting [llength [$block getInsts]] instances"
proc add {row power {table rows}} {
  upvar #0 $table rows
  if {![dict exists $rows $row]} {
    dict set rows $row {0.0 0.0 0.0 0.0}
  }
  dict set rows $row [lmap sum [dict get $rows $row] part $power {expr {$sum + $part}}]
}

# clock levels
# Each clock cell is placed by its clock port and the nearest gate above it,
# found by walking up the clock inputs (CLK of gates and flops, A of buffers).
# Unit gates are told from register gates by their cells, as in the insertion
# report, and a gate whose output reaches a macro pin is a memory gate.
proc clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc gate_kind {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        return memory
      }
    }
  }
  if {[regexp {^ICG(x4|x6p67DC|x8DC)_} [[$inst getMaster] getName]]} {
    return unit
  }
  return register
}

# returns the clock port, the nearest gate kind above (or none) and whether
# the net is the port's own
proc clock_origin {net} {
  global origin_of
  if {$net eq "NULL"} {
    return {"" none 0}
  }
  set key [$net getName]
  if {[info exists origin_of($key)]} {
    return $origin_of($key)
  }
  set origin {"" none 0}
  if {[llength [$net getBTerms]]} {
    set origin [list [[lindex [$net getBTerms] 0] getName] none 1]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      lassign [clock_origin [clock_net $driver]] port above
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set above [gate_kind $driver]
      }
      set origin [list $port $above 0]
      break
    }
  }
  set origin_of($key) $origin
  return $origin
}

proc clock_level {inst delay_cell} {
  lassign [clock_origin [clock_net $inst]] port above port_net
  if {$port eq ""} {
    stop "clock cell [$inst getName] ([[$inst getMaster] getName]) does not trace back to a clock port"
  }
  set below [expr {$above eq "none" ? "" : " below $above gates"}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set level "[gate_kind $inst] gates$below"
  } elseif {$delay_cell} {
    set level "delay cells[expr {$above eq "none" ? " on the trunk" : $below}]"
  } elseif {$port_net} {
    set level "port buffer"
  } elseif {$above eq "none"} {
    set level "trunk buffers"
  } else {
    set level "buffers$below"
  }
  return "$port: $level"
}

set rows {}
set levels {}
set level_count {}
set count {}
set leakage {}
set vt_count {}
set registers {}
set register_levels {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} continue
  set cell [$master getName]
  set power [sta::instance_power $sta_inst $scene]

  set outputs [get_pins -quiet -of_objects $sta_inst -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![llength [get_property $pin clocks]]} {
      set clock 0
      break
    }
  }
  if {$clock} {
    set delay_cell [expr {[string match HB* $cell] || [string match clock_delay* $name]}]
    if {[string match ICG* $cell]} {
      set row "clock: gates (ICG)"
    } elseif {$delay_cell} {
      set row "clock: delay cells"
    } else {
      set row "clock: buffers and inverters"
    }
    if {$split_levels} {
      set level [clock_level $inst $delay_cell]
      add $level $power levels
      dict incr level_count $level
    }
  } elseif {[$master isSequential]} {
    set row "registers"
    lappend registers $sta_inst
    if {$split_levels} {
      lassign [clock_origin [clock_net $inst]] port above
      if {$port eq ""} {
        stop "register $name does not trace back to a clock port"
      }
      set below [expr {$above eq "none" ? ", ungated" : " below $above gates"}]
      lappend register_levels "$port: register clock pins$below"
    }
  } elseif {[regexp {^(BUF|HB)} $cell]} {
    # by origin: synthesis keeps its own cell names, hold repair names its
    # cells hold*, the other repairs and the port buffers name theirs by use
    set leaf [lindex [split [string map {\\ ""} $name] /] end]
    if {[string match hold* $leaf]} {
      set row "buffers: hold repair"
    } elseif {[regexp {^_[0-9]+_$} $leaf]} {
      set row "buffers: synthesis"
    } else {
      set row "buffers: other repairs, ports"
    }
  } else {
    set row "combinational logic"
  }

  if {!$clock && [dict exists $memory_drivers $name]} {
    if {[llength $outputs] != 1} {
      incr multiple_outputs
    }
    add "memory input nets" [list 0.0 [lindex $power 1] 0.0 [lindex $power 1]]
    set power [list [lindex $power 0] 0.0 [lindex $power 2] [expr {[lindex $power 0] + [lindex $power 2]}]]
    dict incr count "memory input nets"
  }
  add $row $power
  dict incr count $row

  if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    stop "no threshold flavour in the cell name $cell"
  }
  dict incr vt_count $flavour
  if {![dict exists $leakage $flavour]} {
    dict set leakage $flavour 0.0
  }
  dict set leakage $flavour [expr {[dict get $leakage $flavour] + [lindex $power 2]}]
}
if {$multiple_outputs} {
  stop "$multiple_outputs drivers of memory inputs have more than one output, so their nets' power is not separable"
}

# register clock pins
# A register's clock pin carries internal energy on every clock edge,
# whatever its data does. It is read by setting every other pin of the
# register to no toggles (each keeping its duty, which the pins' when
# conditions use) and taking what internal power is left. This comes last,
# since it changes the activities.
# Every activity is read before the first is set, because a read after a
# set propagates the activities of the whole design again.
set before 0.0
set stilled {}
set moving 0
foreach inst $registers {
  set before [expr {$before + [lindex [sta::instance_power $inst $scene] 0]}]
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      incr clocked
      continue
    }
    lassign [get_property $pin activity] density duty
    lappend stilled $pin $duty
    if {$density > 0.0} {
      incr moving
    }
  }
  if {$clocked != 1} {
    stop "register [get_full_name $inst] has $clocked clock pins"
  }
}
foreach {pin duty} $stilled {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set after 0.0
foreach inst $registers level [expr {$split_levels ? $register_levels : {}}] {
  set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  set after [expr {$after + $clock_pin}]
  if {$split_levels} {
    add $level [list $clock_pin 0.0 0.0 $clock_pin] levels
    dict incr level_count $level
  }
}
# At idle no data pin may toggle, and then the stilling leaves the power as
# it was.
if {$after <= 0.0 || $after > $before * 1.000001 || ($moving && $after >= $before)} {
  stop [format "register clock pins read %.3f mW of %.3f mW internal power, with %d data pins toggling" \
    [expr {$after * 1e3}] [expr {$before * 1e3}] $moving]
}
add "clock: register clock pins" [list $after 0.0 0.0 $after]
add "registers" [list [expr {-$after}] 0.0 0.0 [expr {-$after}]]
dict set count "clock: register clock pins" [dict get $count registers]

puts [format "register clock pins: %.3f mW of %.3f mW register internal power" [expr {$after * 1e3}] [expr {$before * 1e3}]]

# checks against the analyser
set sum {0.0 0.0 0.0 0.0}
dict for {row power} $rows {
  set sum [lmap total $sum part $power {expr {$total + $part}}]
}
set failures {}
foreach column {internal switching leakage total} index {0 1 2 3} {
  set expected [lindex $cell_total $index]
  set parts [lindex $sum $index]
  if {abs($parts - $expected) > 0.001 * abs($expected)} {
    lappend failures [format "%s: parts sum to %.4f mW, the standard-cell total is %.4f mW" $column [expr {$parts * 1e3}] [expr {$expected * 1e3}]]
  }
}
set clock_sum 0.0
dict for {row power} $rows {
  if {[string match clock:* $row] && $row ne "clock: register clock pins"} {
    set clock_sum [expr {$clock_sum + [lindex $power 3]}]
  }
}
set clock_group [lindex $analyser(clock) 3]
if {abs($clock_sum - $clock_group) > 0.001 * $clock_group} {
  lappend failures [format "clock cells sum to %.4f mW, the analyser's clock group is %.4f mW" [expr {$clock_sum * 1e3}] [expr {$clock_group * 1e3}]]
}
if {$split_levels} {
  set level_cells 0.0
  set level_pins 0.0
  dict for {level power} $levels {
    if {[string match "*: register clock pins*" $level]} {
      set level_pins [expr {$level_pins + [lindex $power 3]}]
    } else {
      set level_cells [expr {$level_cells + [lindex $power 3]}]
    }
  }
  if {abs($level_cells - $clock_group) > 0.001 * $clock_group} {
    lappend failures [format "clock levels sum to %.4f mW, the analyser's clock group is %.4f mW" [expr {$level_cells * 1e3}] [expr {$clock_group * 1e3}]]
  }
  if {abs($level_pins - $after) > 0.001 * $after} {
    lappend failures [format "register clock pins by level sum to %.4f mW, not %.4f mW" [expr {$level_pins * 1e3}] [expr {$after * 1e3}]]
  }
}
set leakage_sum [tcl::mathop::+ {*}[dict values $leakage]]
if {abs($leakage_sum - [lindex $cell_total 2]) > 0.001 * [lindex $cell_total 2]} {
  lappend failures "leakage by flavour does not sum to the standard-cell leakage"
}

# report
set total [lindex $cell_total 3]
set layout "%-32s %7s %10s %10s %10s %10s %7s"
puts [format $layout part cells internal_mW switching_mW leakage_mW total_mW share_%]
set layout "%-32s %7d %10.3f %10.3f %10.3f %10.3f %7.1f"
foreach row [lsort [dict keys $rows]] {
  lassign [dict get $rows $row] internal switching leak sum_row
  puts [format $layout $row [dict get $count $row] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leak * 1e3}] [expr {$sum_row * 1e3}] [expr {100.0 * $sum_row / $total}]]
}
lassign $cell_total internal switching leak
puts [format $layout "standard cells" [tcl::mathop::+ {*}[dict values $vt_count]] [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leak * 1e3}] [expr {$total * 1e3}] 100.0]
lassign $analyser(macro) internal switching leak macro
puts [format "%-32s %7s %10.3f %10.3f %10.3f %10.3f" "macros, taken off" "" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leak * 1e3}] [expr {$macro * 1e3}]]
puts ""

puts [format "%-32s %7s %10s %7s" flavour cells leakage_uW share_%]
foreach flavour {R L SL} {
  if {![dict exists $leakage $flavour]} {
    lappend failures "no cell of flavour $flavour"
    continue
  }
  puts [format "%-32s %7d %10.2f %7.1f" "leakage, _$flavour cells" [dict get $vt_count $flavour] \
    [expr {[dict get $leakage $flavour] * 1e6}] [expr {100.0 * [dict get $leakage $flavour] / [lindex $cell_total 2]}]]
}
puts ""

if {$split_levels} {
  set layout "%-50s %7s %10s %10s %10s %10s %7s"
  puts [format $layout "clock level" cells internal_mW switching_mW leakage_mW total_mW share_%]
  set layout "%-50s %7d %10.3f %10.3f %10.3f %10.3f %7.1f"
  set printed {}
  foreach port {clk pclk} {
    foreach kind {"port buffer" "trunk buffers" "delay cells on the trunk" "unit gates" "memory gates"
      "buffers below unit gates" "delay cells below unit gates" "memory gates below unit gates" "register gates"
      "register gates below unit gates" "buffers below register gates" "delay cells below register gates"
      "register clock pins, ungated" "register clock pins below unit gates" "register clock pins below register gates"} {
      if {[dict exists $levels "$port: $kind"]} {
        lappend printed "$port: $kind"
      }
    }
  }
  foreach level [lsort [dict keys $levels]] {
    if {$level ni $printed} {
      lappend printed $level
    }
  }
  set sum_levels {0.0 0.0 0.0 0.0}
  set sum_count 0
  foreach level $printed {
    lassign [dict get $levels $level] internal switching leak sum_row
    set sum_levels [lmap part [dict get $levels $level] running $sum_levels {expr {$running + $part}}]
    incr sum_count [dict get $level_count $level]
    puts [format $layout $level [dict get $level_count $level] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
      [expr {$leak * 1e3}] [expr {$sum_row * 1e3}] [expr {100.0 * $sum_row / $total}]]
  }
  lassign $sum_levels internal switching leak sum_row
  puts [format $layout "clock network and register clock pins" $sum_count [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leak * 1e3}] [expr {$sum_row * 1e3}] [expr {100.0 * $sum_row / $total}]]
  puts ""
}

puts [format "analyser groups (mW): sequential %.3f, combinational %.3f, clock %.3f, macro %.3f; register internal power %.3f before and %.3f after the data pins were stilled" \
  [expr {[lindex $analyser(sequential) 3] * 1e3}] [expr {[lindex $analyser(combinational) 3] * 1e3}] \
  [expr {[lindex $analyser(clock) 3] * 1e3}] [expr {[lindex $analyser(macro) 3] * 1e3}] \
  [expr {$before * 1e3}] [expr {$after * 1e3}]]
if {[info exists ::env(SPLIT_EXPECT_MW)] && $::env(SPLIT_EXPECT_MW) ne ""} {
  if {abs($total * 1e3 - $::env(SPLIT_EXPECT_MW)) > 0.001 * $::env(SPLIT_EXPECT_MW)} {
    lappend failures [format "the standard-cell total is %.3f mW, not %s mW" [expr {$total * 1e3}] $::env(SPLIT_EXPECT_MW)]
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
puts [format "%s power of %s at the typical corner, parasitics from %s, %.1f%% of pins annotated: %.3f mW in standard cells, %s" \
  $test [file tail $database] [file tail $spef] $annotated [expr {$total * 1e3}] \
  [expr {[llength $failures] ? "not split" : "split"}]]
if {[llength $failures]} {
  exit 1
}
