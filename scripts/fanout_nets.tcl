source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach setting {FANOUT_STEP FANOUT_ODB FANOUT_SPEF FANOUT_DIR} {
  if {![info exists ::env($setting)] || $::env($setting) eq ""} {
    stop "$setting is not set"
  }
}
set step $::env(FANOUT_STEP)
set database $::env(FANOUT_ODB)
set spef $::env(FANOUT_SPEF)
set folder $::env(FANOUT_DIR)
set direct_limit [expr {[info exists ::env(FANOUT_DIRECT_MAX)] ? $::env(FANOUT_DIRECT_MAX) : 64}]
set tree_limit [expr {[info exists ::env(FANOUT_TREE_MAX)] ? $::env(FANOUT_TREE_MAX) : 8}]
if {$step ni {trees power}} {
  stop "unknown step '$step'"
}
if {[llength $::env(CORNERS)] != 1} {
  stop "one corner a session, not '$::env(CORNERS)'"
}
foreach file [list $database $spef] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
set drivers_file $folder/fanout_drivers.tsv
set cells_file $folder/fanout_cells.tsv
set loads_file $folder/fanout_loads.tsv

read_libraries
read_db $database
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
set micron [$block getDbUnitsPerMicron]

proc plain {name} {
  string map {\\ ""} $name
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc repeater_kind {inst} {
  set cell [[$inst getMaster] getName]
  set leaf [lindex [split [plain [$inst getName]] /] end]
  if {[string match INV* $cell]} {
    return inverter
  }
  if {[string match HB* $cell] || [string match hold* $leaf]} {
    return hold
  }
  if {[regexp {^_[0-9]+_$} $leaf]} {
    return synthesis
  }
  return repair
}

proc area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::micron * $::micron)}
}

# unit of a cell, from its own name where it has a hierarchy and from its
# module otherwise: the scan stage puts its flops in the top module under
# their old names, and the resizer names its cells at the top
proc unit_path {inst} {
  set path [lrange [split [plain [$inst getName]] /] 0 end-1]
  if {![llength $path]} {
    set modinst [[$inst getModule] getModInst]
    if {$modinst ne "NULL" && $modinst ne ""} {
      set path [split [plain [$modinst getHierarchicalName]] /]
    }
  }
  return $path
}

proc unit_of {inst {depth 1}} {
  set path [unit_path $inst]
  if {![llength $path]} {
    return top
  }
  return [join [lrange $path 0 [expr {$depth - 1}]] /]
}

proc output_iterms {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the signal behind a load: the net it drives, with the bit index dropped
proc load_signal {inst} {
  set outputs [output_iterms $inst]
  if {![llength $outputs]} {
    return "-"
  }
  set name [plain [[[lindex $outputs 0] getNet] getName]]
  set leaf [lindex [split $name /] end]
  if {[regexp {^(_[0-9]+_|net[0-9]+)$} $leaf]} {
    return "(internal)"
  }
  regsub {\[[0-9]+\]$} $name "" name
  return $name
}

if {$step eq "trees"} {
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  puts "database [file tail $database], parasitics [file tail $spef], corner $::env(CORNERS), SDC [file tail $::env(SDC_FILE)]"

  # roots: every output of a cell that is not a repeater, and every input port
  set roots {}
  foreach inst [$block getInsts] {
    if {[is_repeater $inst]} continue
    foreach iterm [output_iterms $inst] {
      lappend roots [list iterm $iterm]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend roots [list bterm $bterm]
    }
  }
  puts "[llength $roots] driver pins"
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }

  # module of each hierarchy path, for the RTL file behind a driver
  set modules [dict create top [[$block getTopModule] getName]]
  foreach modinst [$block getModInsts] {
    regsub {\$.*$} [[$modinst getMaster] getName] "" module
    dict set modules [plain [$modinst getHierarchicalName]] $module
  }

  set drivers [open $drivers_file w]
  set cells [open $cells_file w]
  set loads [open $loads_file w]
  set listed 0
  set clock_roots 0
  foreach root $roots {
    lassign $root kind object
    set net [$object getNet]
    if {$kind eq "iterm"} {
      set inst [$object getInst]
      set driver [iterm_name $object]
      set cell [[$inst getMaster] getName]
      set sta_pin [get_pins -quiet [$inst getName]/[[$object getMTerm] getName]]
    } else {
      set driver [$object getName]
      set cell port
      set sta_pin [get_ports -quiet $driver]
    }
    if {$sta_pin eq ""} {
      stop "the analyser has no pin $driver"
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getSigType] eq "CLOCK" || ($kind eq "bterm" ? [dict exists $clock_ports $driver] : [llength [get_property $sta_pin clocks]])} {
      incr clock_roots
      continue
    }
    set direct [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]

    # walk the repeaters to the final loads
    set tree {}
    set final {}
    set widest $direct
    set queue [list $net 0]
    while {[llength $queue]} {
      set queue [lassign $queue current inverted]
      set fanout 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        incr fanout
        set load [$iterm getInst]
        if {[is_repeater $load]} {
          set outputs [output_iterms $load]
          if {[llength $outputs] != 1} {
            stop "repeater [$load getName] has [llength $outputs] outputs"
          }
          lappend tree $load
          lappend queue [[lindex $outputs 0] getNet] [expr {$inverted ^ [string match INV* [[$load getMaster] getName]]}]
        } else {
          lappend final pin $iterm $inverted
        }
      }
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          incr fanout
          lappend final port $bterm $inverted
        }
      }
      set widest [expr {max($widest, $fanout)}]
    }
    if {$direct <= $direct_limit && [llength $tree] <= $tree_limit} continue
    incr listed

    # loads by unit
    set by_unit {}
    foreach {load_kind load inverted} $final {
      if {$load_kind eq "port"} {
        set unit port
        set subunit port
        set signal [$load getName]
        set name [$load getName]
        set load_cell port
      } else {
        set load_inst [$load getInst]
        set unit [unit_of $load_inst]
        set subunit [unit_of $load_inst 2]
        set signal [load_signal $load_inst]
        set name [plain [iterm_name $load]]
        set load_cell [[$load_inst getMaster] getName]
      }
      dict incr by_unit $unit
      puts $loads "[plain $driver]\t$name\t$load_cell\t$unit\t$subunit\t$signal\t$inverted"
    }
    set unit_list {}
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $by_unit] {
      lappend unit_list "$unit:$count"
    }

    # repeaters by kind
    foreach repeater $tree {
      set repeater_class [repeater_kind $repeater]
      set size [area $repeater]
      puts $cells "[plain $driver]\t[plain [$repeater getName]]\t$repeater_class\t[format %.4f $size]"
    }

    # worst setup path through the driver pin
    set paths [find_timing_paths -through $sta_pin -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.1f [get_property $path slack]]
      set endpoint [get_full_name [get_property $path endpoint]]
    } else {
      set slack INF
      set endpoint "-"
    }

    # the signal behind the driver
    if {$kind eq "bterm"} {
      set module port
      set signal $driver
    } else {
      set hierarchy [join [unit_path $inst] /]
      if {$hierarchy eq ""} {
        set module [dict get $modules top]
      } elseif {[dict exists $modules $hierarchy]} {
        set module [dict get $modules $hierarchy]
      } else {
        stop "no module instance $hierarchy for $driver"
      }
      set leaf [lindex [split [plain [$inst getName]] /] end]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        regsub {\$.*$} $leaf "" signal
        if {[[$inst getMaster] isBlock]} {
          set signal "[lindex [split [plain [$inst getName]] /] end-1] output [[$object getMTerm] getName]"
        }
      } else {
        set signal [lindex [split [plain [$net getName]] /] end]
        if {[regexp {^(_[0-9]+_|net[0-9]+)$} $signal]} {
          set inputs {}
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
              lappend inputs [plain [[$iterm getNet] getName]]
            }
          }
          set signal "logic of [join $inputs ,]"
        }
      }
    }
    puts $drivers [join [list [plain $driver] $cell $module $signal $direct $widest [llength $tree] [expr {[llength $final] / 3}] \
      [join $unit_list " "] $slack [plain $endpoint]] \t]
  }
  close $drivers
  close $cells
  close $loads
  if {!$listed} {
    stop "no driver over the limits, so the walk read nothing"
  }
  puts [format "%d drivers over %d direct loads or %d repeaters, %d clock net drivers left out; worst setup slack %.1f ps; tables in %s" \
    $listed $direct_limit $tree_limit $clock_roots [expr {[sta::worst_slack_cmd max] * 1e12}] $folder]
  exit 0
}

# power step: the repeaters' power at full load, read as make power-split does
set activity $::env(FANOUT_ACTIVITY)
set test [expr {[info exists ::env(FANOUT_TEST)] ? $::env(FANOUT_TEST) : "workload"}]
set dump $activity/$test.vcd
set log $activity/$test.dump.log
foreach file [list $dump $log $drivers_file $cells_file] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# The tree builder's escaped names are made plain, as for the power ratios,
# so that the dump finds its buffers.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\/" $name] >= 0 && ![$inst rename [string map {"\\/" "/"} $name]]} {
    stop "instance $name clashes with its plain name"
  }
}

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
set annotated [expr {100.0 * [dict get $origins vcd] / [tcl::mathop::+ {*}[dict values $origins]]}]
if {$annotated < 95.0} {
  stop [format "only %.1f%% of pins have activity from %s" $annotated $dump]
}
set scene [sta::cmd_scene]

# sum by driver and kind
set sums {}
set file [open $cells_file]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(\S+)\t(\S+)\t(\S+)\t(\S+)$} $line -> driver name kind size]} {
    stop "unread line in $cells_file: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # names kept their escapes where no escaped slash was in them
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
  }
  if {$inst eq "NULL"} {
    stop "no instance $name"
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL"} {
    stop "the analyser has no instance $name"
  }
  set power [lindex [sta::instance_power $sta_inst $scene] 3]
  foreach key [list "$driver $kind" "$driver all"] {
    if {![dict exists $sums $key]} {
      dict set sums $key {0 0.0 0.0}
    }
    lassign [dict get $sums $key] count area_sum power_sum
    dict set sums $key [list [incr count] [expr {$area_sum + $size}] [expr {$power_sum + $power}]]
  }
}
close $file

# report
set file [open $drivers_file]
set rows [split [string trim [read $file]] \n]
close $file
set table [open $folder/fanout_nets.tsv w]
puts $table "driver\tcell\tmodule\tsignal\tdirect\twidest\trepeaters\tloads\tloads_by_unit\tslack_ss_ps\tendpoint\trepair_cells/um2/uW\thold_cells/um2/uW\tinverters/um2/uW\tsynthesis_buffers/um2/uW\tarea_um2\tpower_uW"
foreach row $rows {
  set fields [split $row \t]
  if {[llength $fields] != 11} {
    stop "unread line in $drivers_file: $row"
  }
  set driver [lindex $fields 0]
  set parts {}
  foreach kind {repair hold inverter synthesis} {
    if {[dict exists $sums "$driver $kind"]} {
      lassign [dict get $sums "$driver $kind"] count size power
      lappend parts [format "%d/%.2f/%.2f" $count $size [expr {$power * 1e6}]]
    } else {
      lappend parts 0/0.00/0.00
    }
  }
  set total {0 0.0 0.0}
  if {[dict exists $sums "$driver all"]} {
    set total [dict get $sums "$driver all"]
  }
  if {[lindex $total 0] != [lindex $fields 6]} {
    stop "$driver: [lindex $total 0] repeaters read of [lindex $fields 6]"
  }
  puts $table [join [concat $fields $parts [format %.2f [lindex $total 1]] [format %.2f [expr {[lindex $total 2] * 1e6}]]] \t]
}
close $table
puts [format "repeater power of %d drivers at the typical corner, %s activity (%.1f%% of pins annotated), parasitics %s: %s" \
  [llength $rows] $test $annotated [file tail $spef] $folder/fanout_nets.tsv]
