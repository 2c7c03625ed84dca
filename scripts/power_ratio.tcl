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

# activity and power of each run
# Every dump holds the same pins, so each read replaces all of the last
# one's activities. Macro power is taken off the total.
set scene [sta::cmd_scene]
foreach test {workload idle quarter} {
  set dump $folder/$test.vcd
  if {![file exists $dump]} {
    stop "no activity file $dump"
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
  puts [format "%s: %.3f mW in all, %.3f mW in %d macros, %.3f mW in standard cells, %d of %d pins annotated (%.1f%%)" \
    $test [expr {$total * 1e3}] [expr {$macro * 1e3}] [llength $macros] [expr {$cells($test) * 1e3}] \
    $annotated($test) $pins $share($test)]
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
