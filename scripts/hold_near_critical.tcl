source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {NEAR_STEP NEAR_ODB NEAR_DIR} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set step $::env(NEAR_STEP)
set database $::env(NEAR_ODB)
set folder $::env(NEAR_DIR)
if {$step ni {global_route routed}} {
  stop "unknown step '$step'"
}
if {[llength $::env(CORNERS)] != 1} {
  stop "one corner a session, not '$::env(CORNERS)'"
}
if {![file exists $database]} {
  stop "no database $database"
}
set estimate_file $folder/hold_global_route.tsv

# A hold cell is one that the hold repair inserted (it names them holdN), or
# a delay cell of the HB family, which only the hold repair may use.
proc is_hold_cell {inst} {
  expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_pin {inst} {
  set pin [get_pins -quiet [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
  if {$pin eq ""} {
    stop "no output pin on [$inst getName]"
  }
  return $pin
}

set ::clock_tree_built 1
if {$step eq "global_route"} {
  load_stage $database
  set block [ord::get_db_block]
  set guides 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set guides 1
      break
    }
  }
  if {!$guides} {
    stop "$database has no global routes to estimate from"
  }
  source flow/route_rc.tcl
  estimate_parasitics -global_routing
  read_port_constraints
} else {
  foreach variable {NEAR_SPEF NEAR_WINDOW NEAR_WIDE_LOADS NEAR_FIRST_DRIVER} {
    if {![info exists ::env($variable)]} {
      stop "$variable is not set"
    }
  }
  set spef $::env(NEAR_SPEF)
  if {$spef eq "" || ![file exists $spef]} {
    stop "no parasitics file '$spef'"
  }
  read_libraries
  read_db $database
  set block [ord::get_db_block]
  set_thread_count $::env(NUM_CORES)
  source $::env(SET_RC_TCL)
  read_spef $spef
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "unread parasitic annotation report: $annotation"
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "%s at %s: %d unannotated drivers, worst setup %.1f ps" [file tail $database] $::env(CORNERS) $unannotated $worst]

# slack properties and reports are in the user time unit
set unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]

set hold_cells {}
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
if {![llength $hold_cells]} {
  stop "no hold cell in [file tail $database]"
}

# setup slack through every hold cell on the global-route estimate
if {$step eq "global_route"} {
  file mkdir $folder
  set file [open $estimate_file w]
  foreach inst $hold_cells {
    set slack [get_property [output_pin $inst] slack_max]
    if {$slack ne "INF"} {
      set slack [format %.2f [expr {$slack * $unit_ps}]]
    }
    puts $file "[$inst getName]\t[[$inst getMaster] getName]\t$slack"
  }
  close $file
  puts "[llength $hold_cells] hold cells; setup slack through each in $estimate_file"
  exit
}

set estimate {}
if {![file exists $estimate_file]} {
  stop "no table $estimate_file: run the global_route step first"
}
set file [open $estimate_file]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp {^(\S+)\t(\S+)\t(INF|-?[0-9.]+)$} $line -> name master slack]} {
    stop "unread line in $estimate_file: $line"
  }
  dict set estimate $name [list $master $slack]
}
close $file
if {![dict size $estimate]} {
  stop "$estimate_file is empty"
}

set later 0
foreach inst $hold_cells {
  if {![dict exists $estimate [$inst getName]]} {
    incr later
  }
}
puts "[llength $hold_cells] hold cells, $later of them added after global route"

# repeater trees
# Clock buffers are never reached, since the walks start on data nets.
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
    if {![is_repeater $inst]} {
      set master [$inst getMaster]
      set kind logic
      if {[$master isBlock]} {
        set kind macro
      } elseif {[$master isSequential]} {
        set kind register
      }
      return [list $kind "[$inst getName]/[[$driver getMTerm] getName]"]
    }
  }
}

# loads at the ends of a repeater tree, each as {kind pin}
proc tree_leaves {net} {
  set leaves {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend leaves [list endpoint [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_repeater $inst]} {
      set next [output_iterm $inst]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        lappend leaves {*}[tree_leaves [$next getNet]]
      }
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      lappend leaves [list endpoint $pin]
    } else {
      lappend leaves [list logic $pin]
    }
  }
  return $leaves
}

# timing endpoints in the fanout cone of a net, through every cell that is
# neither a register, a clock gate nor a macro
proc fanout_endpoints {net} {
  set seen [dict create [$net getId] 1]
  set queue [list $net]
  set count 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr count
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        incr count
        continue
      }
      set next [output_iterm $inst]
      if {$next eq "NULL" || [$next getNet] eq "NULL"} continue
      set next_net [$next getNet]
      if {![dict exists $seen [$next_net getId]]} {
        dict set seen [$next_net getId] 1
        lappend queue $next_net
      }
    }
  }
  return $count
}

# The worst setup path through the cell, read from the path report: the
# cell's own arc is the delay on its output pin, and the wire it adds is
# the delay on the next pin, the input of its load.
proc path_cost {pin} {
  sta::redirect_string_begin
  report_checks -through $pin -path_delay max -fields {input_pin} -digits 3 -format full
  set report [sta::redirect_string_end]
  set rows {}
  set endpoint ""
  foreach line [split $report \n] {
    if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time row_pin]} {
      lappend rows [list $row_pin $delay]
    } elseif {$endpoint eq "" && [regexp {data arrival time} $line] && [llength $rows]} {
      set endpoint [lindex $rows end 0]
    }
  }
  if {$endpoint eq ""} {
    stop "no data arrival in the path report through [get_full_name $pin]"
  }
  set output_name [get_full_name $pin]
  set index [lsearch -exact -index 0 $rows $output_name]
  if {$index < 1 || $index + 1 >= [llength $rows]} {
    stop "no row for $output_name or its load in its path report"
  }
  set input_name [regsub {/[^/]+$} $output_name /A]
  if {[lindex $rows [expr {$index - 1}] 0] ne $input_name} {
    stop "the row before $output_name is [lindex $rows [expr {$index - 1}] 0], not $input_name"
  }
  return [list [expr {[lindex $rows $index 1] * $::unit_ps}] [expr {[lindex $rows [expr {$index + 1}] 1] * $::unit_ps}] \
    $endpoint]
}

# near-critical hold cells
set window $::env(NEAR_WINDOW)
set first_driver $::env(NEAR_FIRST_DRIVER)
set rows {}
set checked 0
foreach inst $hold_cells {
  set name [$inst getName]
  set pin [output_pin $inst]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF"} continue
  set slack [expr {$slack * $unit_ps}]
  if {$slack > $window} continue

  lassign [chain_root $inst] root_kind root
  set leaves [tree_leaves [[output_iterm $inst] getNet]]
  if {![llength $leaves]} {
    stop "$name drives nothing"
  }
  set logic [lsearch -all -exact -index 0 $leaves logic]
  if {[llength $logic]} {
    set position driver
    set loads [fanout_endpoints [[output_iterm $inst] getNet]]
  } else {
    set position branch
    set loads [llength $leaves]
  }
  if {[dict exists $estimate $name]} {
    lassign [dict get $estimate $name] estimate_master estimate_slack
  } else {
    set estimate_master -
    set estimate_slack "added later"
  }
  lassign [path_cost $pin] arc wire endpoint
  set order [expr {[string match $first_driver $root] ? 0 : 1}]
  lappend rows [list $order $root [regsub {/[^/]+$} [get_full_name $pin] ""] [[$inst getMaster] getName] $position $loads [llength $logic] \
    $estimate_slack $slack $arc $wire $root_kind $endpoint $estimate_master]
  incr checked
}

# table, the cells behind the named driver first
set table $folder/hold_near_critical.txt
set file [open $table w]
set layout "%-34s %-22s %-8s %6s %6s %12s %9s %7s %7s %7s  %s"
set header [format $layout cell master position loads logic global_route routed arc wire cost "chain root"]
puts $header
puts $file $header
set counts {driver 0 branch 0}
set costs {driver 0.0 branch 0.0}
set paths {}
foreach row [lsort -integer -index 0 [lsort -real -index 8 $rows]] {
  lassign $row order root name master position loads logic estimate_slack slack arc wire root_kind endpoint estimate_master
  set estimate_text [expr {[string is double -strict $estimate_slack] ? [format %.1f $estimate_slack] : $estimate_slack}]
  if {$estimate_master ne "-" && $estimate_master ne $master} {
    append estimate_text " ($estimate_master)"
  }
  set cost [expr {$arc + $wire}]
  dict lappend paths $endpoint [list $name $slack $cost]
  dict incr counts $position
  dict set costs $position [expr {[dict get $costs $position] + $cost}]
  set line [format $layout $name $master $position $loads $logic $estimate_text [format %.1f $slack] \
    [format %.1f $arc] [format %.1f $wire] [format %.1f $cost] "$root_kind [string map {\\ {}} $root]"]
  puts $line
  puts $file $line
}
set summary [format "%d hold cells of %d with setup slack at or under %s ps at %s: %d at a driver (cost %.1f ps), %d on a branch (cost %.1f ps), %.1f ps in all" \
  $checked [llength $hold_cells] $window $::env(CORNERS) [dict get $counts driver] [dict get $costs driver] \
  [dict get $counts branch] [dict get $costs branch] [expr {[dict get $costs driver] + [dict get $costs branch]}]]
puts $summary
puts $file $summary

# the same cells by the endpoint of their worst path
puts $file ""
dict for {endpoint cells} $paths {
  set total [tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 2}]]
  set line [format "path to %s: %d hold cells (%s), %.1f ps of setup, slack %.1f ps" $endpoint [llength $cells] \
    [join [lmap cell $cells {lindex [split [lindex $cell 0] /] end}] ", "] $total [lindex [lsort -real [lmap cell $cells {lindex $cell 1}]] 0]]
  puts $line
  puts $file $line
}

# hold cells ahead of a wide net
# A logic leaf whose own repeater tree ends on more loads than the limit
# puts the hold cell at the driver of that net.
set wide_limit $::env(NEAR_WIDE_LOADS)
puts $file ""
set wide 0
foreach inst $hold_cells {
  set leaves [tree_leaves [[output_iterm $inst] getNet]]
  set widest 0
  set widest_pin ""
  foreach leaf $leaves {
    lassign $leaf kind leaf_pin
    if {$kind ne "logic"} continue
    set leaf_inst [$block findInst [join [lrange [split $leaf_pin /] 0 end-1] /]]
    set leaf_output [output_iterm $leaf_inst]
    if {$leaf_output eq "NULL" || [$leaf_output getNet] eq "NULL"} continue
    set count [llength [tree_leaves [$leaf_output getNet]]]
    if {$count > $widest} {
      set widest $count
      set widest_pin $leaf_pin
    }
  }
  if {[llength $leaves] > $wide_limit || $widest > $wide_limit} {
    set slack [get_property [output_pin $inst] slack_max]
    set slack_text [expr {$slack eq "INF" ? "INF" : [format %.1f [expr {$slack * $unit_ps}]]}]
    puts $file [format "wide %-34s loads %4d, widest logic load %-40s %4d, setup %s ps" [string map {\\ {}} [$inst getName]] \
      [llength $leaves] [string map {\\ {}} $widest_pin] $widest $slack_text]
    incr wide
  }
}
close $file
puts "$wide hold cells drive more than $wide_limit loads or a logic load that does; table in $table"
