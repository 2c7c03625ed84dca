source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc read_table {file_name} {
  if {![file exists $file_name]} {
    stop "no table $file_name"
  }
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# endpoint kind from its pin
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return "output port"
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "macro input"
  }
  set port [$pin port_name]
  if {[string match ICG* [$master getName]]} {
    return "clock gate $port"
  }
  if {[regexp {^(S?DFF|SDF|DHL|DLL)} [$master getName]]} {
    if {$port in {D SI SE}} {
      return "register $port"
    }
  }
  return "other"
}

set step $::env(DRIFT_STEP)

# one session, one corner: hold slack of every endpoint and the cell list
if {$step eq "endpoints"} {
  if {[llength $::env(CORNERS)] != 1} {
    stop "one corner a session, not '$::env(CORNERS)'"
  }
  set database $::env(DRIFT_ODB)
  if {![file exists $database]} {
    stop "no database $database"
  }
  set parasitics $::env(DRIFT_PARASITICS)
  if {$parasitics ni {placement global_route} && ![file exists $parasitics]} {
    stop "no parasitics file $parasitics"
  }

  # The stage's own session: libraries, database, SDC, layer RC and dont-use list.
  set ::clock_tree_built 1
  load_stage $database
  set block [ord::get_db_block]
  set routed 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
    }
    if {[llength [$net getGuides]]} {
      set guides 1
    }
    if {$routed && $guides} break
  }

  # parasitics as the stage that judged the database had them
  # The tree repair reads the SDC once, at load, before its estimate. The
  # global-route stage and the ECO plan read it again on their parasitics,
  # so that the port delays' reference pin follows them.
  if {$parasitics eq "placement"} {
    estimate_parasitics -placement
  } elseif {$parasitics eq "global_route"} {
    if {$routed || !$guides} {
      stop "$database has no global routes to estimate from (routed $routed)"
    }
    source flow/route_rc.tcl
    estimate_parasitics -global_routing
    read_port_constraints
  } else {
    if {!$routed} {
      stop "$database is not routed, so $parasitics does not belong to it"
    }
    read_spef $parasitics
    read_port_constraints
  }
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "unread parasitic annotation report: $annotation"
  }
  puts "parasitics: $parasitics, $unannotated unannotated drivers"

  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 1e9]
  if {![llength $ends]} {
    stop "no hold endpoint in $database"
  }
  set output $::env(DRIFT_OUT)
  set file [open $output.slack w]
  set kinds {}
  set worst 1e9
  foreach end $ends {
    set pin [$end pin]
    set kind [endpoint_kind $pin]
    set slack [expr {[$end slack] * 1e12}]
    puts $file [format "%s\t%s\t%.3f\t%.3f\t%.3f" [get_full_name $pin] $kind $slack \
      [expr {[$end data_arrival_time] * 1e12}] [expr {[$end target_clk_delay] * 1e12}]]
    dict incr kinds $kind
    set worst [expr {min($worst, $slack)}]
  }
  close $file
  set file [open $output.cells w]
  foreach inst [$block getInsts] {
    puts $file "[$inst getName]\t[[$inst getMaster] getName]"
  }
  close $file
  puts [format "%s at %s on %s: %d endpoints (%s), worst hold %.2f ps" \
    [file tail $database] $::env(CORNERS) $parasitics [llength $ends] \
    [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "] $worst]
  exit
}

# two sessions' tables: drift of hold slack from the estimate to the routed block
if {$step ne "compare"} {
  stop "unknown step '$step'"
}
set window $::env(DRIFT_WINDOW)

foreach side {estimate routed} {
  set slack($side) {}
  set kind($side) {}
  foreach line [read_table $::env(DRIFT_[string toupper $side]).slack] {
    if {![regexp {^(\S+)\t([^\t]+)\t(-?[0-9.]+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> pin pin_kind value data_time clock_time]} {
      stop "unread endpoint line: $line"
    }
    dict set slack($side) $pin $value
    dict set arrival($side) $pin $data_time
    dict set capture($side) $pin $clock_time
    dict set kind($side) $pin $pin_kind
  }
  if {![dict size $slack($side)]} {
    stop "no endpoint in the $side table"
  }
  set cells($side) {}
  foreach line [read_table $::env(DRIFT_[string toupper $side]).cells] {
    if {![regexp {^(\S+)\t(\S+)$} $line -> name master]} {
      stop "unread cell line: $line"
    }
    dict set cells($side) $name $master
  }
}

# cells on both sides
# Filler, decap and tap cells come with detailed routing and carry no timing.
set physical {^(FILLER|DECAP|TAPCELL)}
set only_estimate 0
set swapped 0
dict for {name master} $cells(estimate) {
  if {[regexp $physical $master]} continue
  if {![dict exists $cells(routed) $name]} {
    incr only_estimate
  } elseif {[dict get $cells(routed) $name] ne $master} {
    incr swapped
  }
}
set only_routed 0
set physical_routed 0
dict for {name master} $cells(routed) {
  if {[dict exists $cells(estimate) $name]} continue
  if {[regexp $physical $master]} {
    incr physical_routed
  } else {
    incr only_routed
  }
}
puts [format "cells: %d estimate, %d routed; %d only in the estimate, %d only routed (and %d filler, decap or tap cells), %d with another master" \
  [dict size $cells(estimate)] [dict size $cells(routed)] $only_estimate $only_routed $physical_routed $swapped]

# drift, estimate minus routed, so positive means the routed block is worse
set drifts {}
set missing 0
dict for {pin routed} $slack(routed) {
  if {![dict exists $slack(estimate) $pin]} {
    incr missing
    continue
  }
  if {$routed >= $window} continue
  set estimate [dict get $slack(estimate) $pin]
  set clock [expr {[dict get $capture(routed) $pin] - [dict get $capture(estimate) $pin]}]
  set data [expr {[dict get $arrival(estimate) $pin] - [dict get $arrival(routed) $pin]}]
  lappend drifts [list [expr {$estimate - $routed}] $pin [dict get $kind(routed) $pin] $estimate $routed $data $clock]
}
puts [format "endpoints: %d estimate, %d routed, %d routed only; %d under %s ps routed" \
  [dict size $slack(estimate)] [dict size $slack(routed)] $missing [llength $drifts] $window]
if {![llength $drifts]} {
  stop "no endpoint under $window ps on both sides"
}

proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

set floor $::env(ROUTE_HOLD_FLOOR)
# The worst endpoint's drift is split into its data arrival, earlier when
# routed, and its capture clock, later when routed.
set layout "%-14s %7s %9s %9s %9s %9s %9s %9s  %s"
puts [format $layout kind endpoints worst p99.9 p99 mean "over $floor" "under 0" "worst endpoint: estimate, routed; data, clock"]
set groups [dict create all $drifts]
foreach item $drifts {
  dict lappend groups [lindex $item 2] $item
}
dict for {group items} $groups {
  set sorted [lsort -real -index 0 $items]
  set values [lmap item $sorted {lindex $item 0}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set under [llength [lsearch -all -exact [lmap item $items {expr {[lindex $item 4] < 0}}] 1]]
  set over [llength [lsearch -all -exact [lmap value $values {expr {$value > $floor}}] 1]]
  lassign [lindex $sorted end] worst pin - estimate routed data clock
  puts [format "%-14s %7d %9.2f %9.2f %9.2f %9.2f %9d %9d  %s: %.2f, %.2f; %.2f, %.2f" $group [llength $items] $worst \
    [percentile $values 0.999] [percentile $values 0.99] $mean $over $under $pin $estimate $routed $data $clock]
}
