source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set database $::env(POWER_ODB)
set folder $::env(POWER_DIR)
if {![file exists $database]} {
  stop "no database $database"
}

read_libraries
read_db $database
set block [ord::get_db_block]

# parasitics
# A named SPEF comes first, then extraction of a routed database. An
# estimate from placement is taken only when asked for, and says so.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(POWER_SPEF)
if {$spef ne "" && ![file exists $spef]} {
  stop "no parasitics file $spef"
}
if {$spef eq "" && !$routed && !$::env(POWER_ESTIMATE)} {
  stop "[file tail $database] is not routed: name a SPEF, or set POWER_ESTIMATE=1 for an estimate"
}

# netlist for the bench, unless one is named
if {$::env(POWER_STEP) eq "netlist"} {
  if {$::env(POWER_NETLIST) eq ""} {
    write_verilog $folder/clu.v.new
  }
  exit
}

set_thread_count 4
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $folder/clu.spef
  read_spef $folder/clu.spef
  set parasitics "extracted parasitics"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement, not a sign-off figure"
}

# The tree builder names its buffers after their nets, with the slashes
# escaped, while the dump gives those names plain. They are renamed in this
# session alone, after the parasitics are read, so that the dump finds them.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0 && ![$inst rename [string map {"\\/" "/"} $name]]} {
    stop "instance $name clashes with its plain name"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::find_instance [$inst getName]]
  }
}

# units for the optional table
# Cells are grouped by the first two levels of their hierarchical names.
# Clock buffers are grouped by the nearest clock gate above them, since that
# gate decides whether their power follows the load.
proc clock_branch {inst} {
  while 1 {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return "clk"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "clk"
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [file dirname [string map {\\ ""} [$driver getName]]]
    }
    set inst $driver
  }
}

set units {}
set unit_power {}
if {[info exists ::env(POWER_UNITS)] && $::env(POWER_UNITS)} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set sta_inst [sta::find_instance $name]
    if {[[$inst getMaster] isBlock] || [$sta_inst liberty_cell] eq "NULL"} {
      continue
    }
    set plain [string map {\\ ""} $name]
    set master [[$inst getMaster] getName]
    if {[string match clock_delay* $name]} {
      set unit "clock delay buffers behind [clock_branch $inst]"
    } elseif {[regexp {^(clkbuf|clkload)} $name]} {
      set unit "clock tree buffers behind [clock_branch $inst]"
    } elseif {[string match ICG* $master]} {
      set unit "clock gates"
    } elseif {[string match hold* $name]} {
      set unit "hold buffers"
    } else {
      set levels [lrange [split $plain /] 0 end-1]
      set unit [expr {[llength $levels] ? [join [lrange $levels 0 1] /] : "top level"}]
    }
    lappend units $sta_inst $unit
    dict incr unit_cells $unit
  }
}

# activity and power of each run
# Every dump holds the same pins, so each read replaces all of the last
# one's activities. Macro power is taken off the total.
set scene [sta::cmd_scene]
foreach test {workload idle quarter} {
  set dump $folder/$test.vcd
  set log $folder/$test.dump.log
  if {![file exists $dump] || ![file exists $log]} {
    stop "no activity file $dump or no run log $log"
  }

  # read_vcd takes a dump cut short without complaint, so each dump must end
  # exactly at the end of its window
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
  set annotated($test) [dict get $origins vcd]
  set share($test) [expr {100.0 * $annotated($test) / $pins}]

  set total [lindex [sta::design_power $scene] 3]
  set macro 0.0
  foreach inst $macros {
    set macro [expr {$macro + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  set cells($test) [expr {$total - $macro}]
  foreach {inst unit} $units {
    set power [lindex [sta::instance_power $inst $scene] 3]
    if {[dict exists $unit_power $unit $test]} {
      set power [expr {$power + [dict get $unit_power $unit $test]}]
    }
    dict set unit_power $unit $test $power
  }
  puts [format "%s: %.3f mW in all, %.3f mW in %d macros, %.3f mW in standard cells, %d of %d pins annotated (%.1f%%)" \
    $test [expr {$total * 1e3}] [expr {$macro * 1e3}] [llength $macros] [expr {$cells($test) * 1e3}] \
    $annotated($test) $pins $share($test)]
}

if {[llength $units]} {
  set table $folder/units.txt
  set file [open $table w]
  set layout "%-64s %6s %8s %8s %8s %9s %7s"
  puts $file [format $layout unit cells full_mW quarter_mW idle_mW quarter_% idle_%]
  set layout "%-64s %6d %8.3f %8.3f %8.3f %9.1f %7.1f"

  # clock buffers are also summed over every branch
  set totals {}
  dict for {unit power} $unit_power {
    if {![regexp {^(clock \S+ buffers) behind } $unit -> kind]} {
      continue
    }
    set label "$kind, every branch"
    if {![dict exists $totals $label]} {
      dict set totals $label {workload 0.0 quarter 0.0 idle 0.0}
    }
    dict for {test value} $power {
      dict set totals $label $test [expr {[dict get $totals $label $test] + $value}]
    }
    dict incr unit_cells $label [dict get $unit_cells $unit]
  }

  foreach group [list $unit_power $totals] {
    set rows [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap unit [dict keys $group] {
      list $unit [dict get $group $unit workload]
    }]]]
    foreach {unit full} $rows {
      set quarter_unit [dict get $group $unit quarter]
      set idle_unit [dict get $group $unit idle]
      puts $file [format $layout $unit [dict get $unit_cells $unit] [expr {$full * 1e3}] \
        [expr {$quarter_unit * 1e3}] [expr {$idle_unit * 1e3}] \
        [expr {$full > 0 ? 100.0 * $quarter_unit / $full : 0.0}] [expr {$full > 0 ? 100.0 * $idle_unit / $full : 0.0}]]
    }
    puts $file ""
  }
  close $file
  puts "standard-cell power by unit in $table"
}

set failures {}
if {$annotated(idle) != $annotated(workload) || $annotated(quarter) != $annotated(workload)} {
  lappend failures "the runs annotate different pins"
}
set least [tcl::mathfunc::min $share(workload) $share(idle) $share(quarter)]
if {$least < 95.0} {
  lappend failures [format "only %.1f%% of pins have activity from the bench" $least]
}
if {$cells(workload) <= 0} {
  lappend failures "the full-load run has no standard-cell power"
}
set idle [expr {100.0 * $cells(idle) / $cells(workload)}]
set quarter [expr {100.0 * $cells(quarter) / $cells(workload)}]
if {$idle > $::env(IDLE_POWER_MAX_PCT)} {
  lappend failures [format "idle power is %.1f%% of full load" $idle]
}
if {$quarter > $::env(QUARTER_POWER_MAX_PCT)} {
  lappend failures [format "quarter-load power is %.1f%% of full load" $quarter]
}
foreach failure $failures {
  puts "FAIL $failure"
}

set verdict [expr {[llength $failures] ? "missed" : "met"}]
puts [format "standard-cell power of %s at the typical corner, %s: idle %.1f%% (limit %s%%), quarter %.1f%% (limit %s%%) of full load %.3f mW, %.1f%% of pins annotated: %s" \
  [file tail $database] $parasitics $idle $::env(IDLE_POWER_MAX_PCT) $quarter $::env(QUARTER_POWER_MAX_PCT) \
  [expr {$cells(workload) * 1e3}] $least $verdict]
if {[llength $failures]} {
  exit 1
}
