source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {ROLES_STEP ROLES_DIR ROLES_ODB ROLES_SPEF ROLES_FLOW ROLES_ACTIVITY} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
set step $::env(ROLES_STEP)
set folder $::env(ROLES_DIR)
set database $::env(ROLES_ODB)
set spef $::env(ROLES_SPEF)
if {$step ni {hold setup power}} {
  stop "unknown step '$step'"
}
if {[llength $::env(CORNERS)] != 1} {
  stop "one corner a session, not '$::env(CORNERS)'"
}
if {![file exists $database]} {
  stop "no database $database"
}
if {$spef eq "" || ![file exists $spef]} {
  stop "no parasitics file '$spef'"
}
set cells_file $folder/cell_roles_cells.tsv
set setup_file $folder/cell_roles_setup.tsv
if {$step ne "hold" && ![file exists $cells_file]} {
  stop "no class table $cells_file: run the hold step first"
}
if {$step eq "power" && ![file exists $setup_file]} {
  stop "no setup table $setup_file: run the setup step first"
}

read_libraries
read_db $database
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)

# The power step reads as make power-ratio does. The timing steps read the
# SDC once the parasitics are in place, since its port delays count from a
# reference clock pin that is picked when it is read.
if {$step eq "power"} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
puts "database [file tail $database], parasitics [file tail $spef], corner $::env(CORNERS), SDC [file tail $::env(SDC_FILE)]"

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock network
# Every buffer, inverter and clock gate reached from the clock ports, the
# builder's dummy loads among them.
set clock_cells {}
set queue {}
foreach port {clk pclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] && !([string match ICG* $master] && $pin eq "CLK")} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] 1
    set next [output_net $inst]
    if {$next ne "NULL"} {
      lappend queue $next
    }
  }
}

if {$step eq "hold"} {
  # stage of first appearance
  # Each stage's database is read for its instance names only. Synthesis's
  # buffers are those that synth.odb already holds as buffers.
  set stages {synth repair detail_place cts cts_repair global_route}
  set first_stage {}
  set synth_buffers {}
  foreach stage $stages {
    set path $::env(ROLES_FLOW)/$stage.odb
    if {![file exists $path]} {
      stop "no stage database $path"
    }
    set stage_db [odb::dbDatabase_create]
    odb::read_db $stage_db $path
    set count 0
    foreach inst [[[$stage_db getChip] getBlock] getInsts] {
      set name [$inst getName]
      if {![dict exists $first_stage $name]} {
        dict set first_stage $name $stage
      }
      if {$stage eq "synth" && [string match BUF* [[$inst getMaster] getName]]} {
        dict set synth_buffers $name 1
      }
      incr count
    }
    odb::dbDatabase_destroy $stage_db
    if {$count == 0} {
      stop "no instance in $path"
    }
    puts "stage $stage: $count instances"
  }
  if {![dict size $synth_buffers]} {
    stop "synth.odb holds no buffer"
  }

  # driver at the root of a repeater chain
  proc chain_root {inst} {
    while 1 {
      set net [[$inst findITerm A] getNet]
      if {$net eq "NULL"} {
        return {none {}}
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        return {none {}}
      }
      set inst [$driver getInst]
      if {![is_repeater $inst] || [dict exists $::clock_cells [$inst getName]]} {
        return [list cell "[[$inst getMaster] getName] [[$driver getMTerm] getName]"]
      }
    }
  }

  # loads at the ends of a repeater tree: output ports and the pins of
  # other cells, as "master pin"
  proc tree_leaves {net} {
    set leaves {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend leaves "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_repeater $inst] && ![dict exists $::clock_cells [$inst getName]]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend leaves {*}[tree_leaves $next]
        }
      } else {
        lappend leaves "[[$inst getMaster] getName] [[$iterm getMTerm] getName]"
      }
    }
    return $leaves
  }

  # clock gates above a clock pin
  # The register gate is the nearest gate, if it is a register-level cell or
  # a gate that clocks macros only (the memory wrappers' gates, which carry a
  # unit-level cell). The unit gate is the nearest unit-level gate above that.
  proc gates_above {iterm} {
    set register ""
    set unit ""
    set net [$iterm getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set unit_cell [regexp {^ICG(x4|x6p67DC|x8DC)_} $master]
        set macros_only 1
        foreach load [[$driver getNet] getITerms] {
          if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            set macros_only 0
          }
        }
        if {$register eq "" && $unit eq "" && (!$unit_cell || $macros_only)} {
          set register [$inst getName]
        } elseif {$unit eq "" && $unit_cell} {
          set unit [$inst getName]
        }
        set net [[$inst findITerm CLK] getNet]
      } else {
        set net [[$inst findITerm A] getNet]
      }
    }
    return [list $register $unit]
  }

  proc clock_pin_gates {pin} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    return [gates_above [$inst findITerm [lindex [split [get_full_name $pin] /] end]]]
  }

  # the launch and capture branches of the worst hold path through a pin
  proc hold_pair {pin} {
    set ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      return {none {}}
    }
    set end [lindex $ends 0]
    set capture port
    if {![$end is_output_delay]} {
      set target [$end target_clk_path]
      if {$target eq "NULL" || $target eq ""} {
        return {none {}}
      }
      set capture [$target pin]
    }
    set launch ""
    foreach path_pin [lreverse [[$end path] pins]] {
      set inst [sta::sta_to_db_inst [$path_pin instance]]
      if {$inst eq "NULL"} {
        if {[get_full_name $path_pin] in {clk pclk}} continue
        set launch port
        break
      }
      set master [[$inst getMaster] getName]
      if {[dict exists $::clock_cells [$inst getName]] || [string match ICG* $master]} continue
      set launch $path_pin
      break
    }
    if {$launch eq ""} {
      return {none {}}
    }
    if {$launch eq "port" || $capture eq "port"} {
      return [list port [get_full_name [$end pin]]]
    }
    lassign [clock_pin_gates $launch] launch_register launch_unit
    lassign [clock_pin_gates $capture] capture_register capture_unit
    set detail "[get_full_name $launch] to [get_full_name [$end pin]]"
    if {$launch_register ne "" && $launch_register eq $capture_register} {
      return [list "same register gate" $detail]
    }
    if {$launch_unit ne "" && $launch_unit eq $capture_unit} {
      return [list "same unit gate" $detail]
    }
    if {$launch_unit eq "" || $capture_unit eq ""} {
      return [list "across units, ungated end" $detail]
    }
    if {[regsub {_clone[0-9]+$} $launch_unit ""] eq [regsub {_clone[0-9]+$} $capture_unit ""]} {
      return [list "across units, copies of one unit gate" $detail]
    }
    return [list "across units, different unit gates" $detail]
  }

  # classes, first rule that matches
  set file [open $cells_file w]
  set start [clock seconds]
  set queried 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : "final"}]
    set detail ""
    if {[dict exists $clock_cells $name]} {
      puts $file [join [list $name $master $area $stage "clock network" ""] \t]
      continue
    }
    lassign [chain_root $inst] root_kind root
    set leaves [tree_leaves [output_net $inst]]
    set shift_only [llength $leaves]
    set to_port 0
    foreach leaf $leaves {
      if {![regexp {^SDF\S* SI$} $leaf]} {
        set shift_only 0
      }
      if {[string match "port *" $leaf]} {
        set to_port 1
      }
    }
    set hold [expr {[string match HB* $master] || [regexp {(^|/)hold[0-9]+$} $name]}]
    set prefix [regsub -all {[0-9]+} [lindex [split $name /] end] N]

    if {$root_kind eq "port" && $root eq "scan_en"} {
      set class "test-enable tree"
    } elseif {$root_kind eq "cell" && [regexp {^(SDF|DFF)\S* QN?$} $root] && $shift_only} {
      set class "scan-shift hop"
    } elseif {$root_kind eq "port" || $to_port} {
      set class "port path"
      set detail [expr {$root_kind eq "port" ? "from $root" : "to an output port"}]
    } elseif {$hold} {
      set pin [get_pins -of_objects [sta::find_instance $name] -filter "direction==output"]
      lassign [hold_pair $pin] pair detail
      if {[incr queried] % 2000 == 0} {
        puts "hold paths traced: $queried cells, [expr {[clock seconds] - $start}] s"
      }
      if {$pair eq "port"} {
        set class "port path"
        set detail "hold of a port path to $detail"
      } elseif {$pair eq "none"} {
        set class "unclassified"
        set detail "hold cell with no hold path through it"
      } else {
        set class "functional hold, $pair"
      }
    } elseif {[dict exists $synth_buffers $name]} {
      set class "synthesis fanout chain"
    } elseif {[regexp {^(wire|load_slew|max_length|max_cap|fanout|input|output)N$} $prefix]} {
      set class "design repair, $stage"
    } elseif {[regexp {^(rebuffer|split|clone)N$} $prefix]} {
      set class "setup repair"
    } elseif {$prefix ne ""} {
      set class "left, $prefix ($stage)"
    } else {
      set class "unclassified"
    }
    puts $file [join [list $name $master $area $stage $class $detail] \t]
  }
  close $file
  puts [format "worst hold slack %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  puts "hold paths traced for $queried cells in [expr {[clock seconds] - $start}] s; classes in $cells_file"
  exit
}

# class table
set classes {}
set file [open $cells_file]
foreach line [split [string trimright [read $file] \n] \n] {
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    stop "unread line in $cells_file: $line"
  }
  lassign $fields name master area stage class detail
  dict set classes $name [list $master $area $stage $class]
}
close $file
if {![dict size $classes]} {
  stop "$cells_file is empty"
}

if {$step eq "setup"} {
  set file [open $setup_file w]
  dict for {name entry} $classes {
    if {[lindex $entry 3] eq "clock network"} continue
    set inst [sta::find_instance $name]
    if {$inst eq "NULL" || $inst eq ""} {
      stop "no instance $name in [file tail $database]"
    }
    set slack [get_property [get_pins -of_objects $inst -filter "direction==output"] slack_max]
    puts $file "$name\t$slack"
  }
  close $file
  puts [format "worst setup slack %.1f ps; setup slack through each cell in %s" [expr {[sta::worst_slack_cmd max] * 1e12}] $setup_file]
  exit
}

# power
# The tree builder's names with escaped slashes are renamed plain, as in
# scripts/power_ratio.tcl, after the parasitics are read.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0 && ![$inst rename [string map {"\\/" "/"} $name]]} {
    stop "instance $name clashes with its plain name"
  }
}

set activity $::env(ROLES_ACTIVITY)
set dump $activity/workload.vcd
set log $activity/workload.dump.log
if {![file exists $dump] || ![file exists $log]} {
  stop "no activity file $dump or no run log $log"
}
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
set annotated [expr {100.0 * [dict get $origins vcd] / [tcl::mathop::+ {*}[dict values $origins]]}]
if {$annotated < 95.0} {
  stop [format "only %.1f%% of pins have activity from %s" $annotated $dump]
}

set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [expr {$macro + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]}]
  }
}
set standard [expr {$total - $macro}]
if {$standard <= 0} {
  stop "no standard-cell power in the full-load run"
}

set slacks {}
set file [open $setup_file]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(\S+)\t(\S+)$} $line -> name slack]} {
    stop "unread line in $setup_file: $line"
  }
  dict set slacks $name $slack
}
close $file

set rows {}
set stage_counts {}
dict for {name entry} $classes {
  lassign $entry master area stage class
  set inst [sta::find_instance [string map {"\\/" "/"} $name]]
  if {$inst eq "NULL" || $inst eq ""} {
    stop "no instance $name in [file tail $database]"
  }
  set power [lindex [sta::instance_power $inst $scene] 3]
  set hold_cell [expr {$class ne "clock network" && ([string match HB* $master] || [regexp {(^|/)hold[0-9]+$} $name])}]
  set near 0
  if {$hold_cell} {
    if {![dict exists $slacks $name]} {
      stop "no setup slack for $name"
    }
    set slack [dict get $slacks $name]
    set near [expr {$slack ne "INF" && $slack < 100.0}]
  }
  foreach key [list $class all] {
    if {![dict exists $rows $key]} {
      dict set rows $key {0 0.0 0.0 0 0}
    }
    lassign [dict get $rows $key] count class_area class_power hold_cells hold_near
    dict set rows $key [list [incr count] [expr {$class_area + $area}] [expr {$class_power + $power}] \
      [expr {$hold_cells + $hold_cell}] [expr {$hold_near + $near}]]
  }
  dict incr stage_counts "$class\t$stage"
}

set table $folder/cell_roles.txt
set file [open $table w]
set layout "%-52s %7s %10s %9s %8s %6s %9s"
set header [format $layout class cells area_um2 full_mW share_% hold hold<100ps]
puts $header
puts $file $header
set layout "%-52s %7d %10.1f %9.3f %8.2f %6d %9d"
foreach key [lsort [dict keys $rows]] {
  if {$key eq "all"} continue
  lassign [dict get $rows $key] count class_area class_power hold_cells hold_near
  set line [format $layout $key $count $class_area [expr {$class_power * 1e3}] [expr {100.0 * $class_power / $standard}] $hold_cells $hold_near]
  puts $line
  puts $file $line
}
lassign [dict get $rows all] count class_area class_power hold_cells hold_near
set line [format $layout "buffers and delay cells" $count $class_area [expr {$class_power * 1e3}] [expr {100.0 * $class_power / $standard}] $hold_cells $hold_near]
puts $line
puts $file $line
puts $file ""
foreach key [lsort [dict keys $stage_counts]] {
  lassign [split $key \t] class stage
  puts $file [format "%-52s %-14s %7d" $class $stage [dict get $stage_counts $key]]
}
puts $file [format "standard-cell power at full load %.3f mW (%.3f mW in all, %.3f mW in macros)" [expr {$standard * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}]]
close $file
puts [format "standard-cell power of %s at full load: %.3f mW (%.3f mW in all, %.3f mW in macros), %.1f%% of pins annotated; table in %s" \
  [file tail $database] [expr {$standard * 1e3}] [expr {$total * 1e3}] [expr {$macro * 1e3}] $annotated $table]

# every class that the flow makes must hold cells, and every cell a class
# Synthesis's chains may be gone, since the placement stage removes them.
set failures {}
foreach expected {"clock network" "test-enable tree" "scan-shift hop" "port path" "functional hold, same register gate"
    "functional hold, same unit gate" "setup repair"} {
  if {![dict exists $rows $expected]} {
    lappend failures "no cell in class '$expected'"
  }
}
if {![llength [dict keys $rows "functional hold, across units*"]]} {
  lappend failures "no cell in class 'functional hold, across units'"
}
if {![llength [dict keys $rows "design repair, *"]]} {
  lappend failures "no cell in class 'design repair'"
}
if {[dict exists $rows unclassified]} {
  lappend failures "[lindex [dict get $rows unclassified] 0] cells unclassified (listed in $cells_file)"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
