source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# hold slack of every endpoint in ps, by pin name
proc endpoint_slacks {} {
  set ends [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 1e9]
  if {![llength $ends]} {
    stop "no hold endpoint"
  }
  set slacks {}
  foreach end $ends {
    dict set slacks [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]
  }
  return $slacks
}

# drivers without parasitics, and signal nets of two pins or more without a
# global route
proc unestimated {} {
  sta::redirect_string_begin
  report_parasitic_annotation
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> drivers]} {
    stop "unread parasitic annotation report: $report"
  }
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
      incr nets
    }
  }
  return [list $drivers $nets]
}

proc count_under {slacks limit} {
  set count 0
  dict for {pin slack} $slacks {
    if {$slack < $limit} {
      incr count
    }
  }
  return $count
}

proc report_slacks {label slacks margin} {
  puts [format "%s: %d endpoints, worst hold %.2f ps, %d under 0 ps, %d under %s ps" $label [dict size $slacks] \
    [tcl::mathfunc::min {*}[dict values $slacks]] [count_under $slacks 0] [count_under $slacks $margin] $margin]
}

if {[llength $::env(CORNERS)] != 1} {
  stop "one corner a session, not '$::env(CORNERS)'"
}
set database $::env(HEADROOM_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
set margin $::env(ROUTE_HOLD_MARGIN)

# global-route session
set ::clock_tree_built 1
load_stage $database
set block [ord::get_db_block]
set guides 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    stop "$database is routed; the global-route estimate is for a database before detailed routing"
  }
  if {[llength [$net getGuides]]} {
    set guides 1
  }
}
if {!$guides} {
  stop "$database has no global routes to estimate from"
}
source flow/route_rc.tcl
source $::env(FASTROUTE_TCL)
estimate_parasitics -global_routing
read_port_constraints
lassign [unestimated] drivers_before nets_before
puts "with hold cells: $drivers_before unannotated drivers, $nets_before nets without a global route"
set before [endpoint_slacks]
report_slacks "with hold cells" $before $margin

# hold cells
# The resizer names every cell of its hold repair holdN, delay cells and
# buffers alike, below the hierarchy of the load.
set names {}
set masters {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend names [$inst getName]
    dict incr masters [[$inst getMaster] getName]
  }
}
if {![llength $names]} {
  stop "no hold cell in $database"
}
puts "hold cells: [llength $names] ([join [lmap {master count} $masters {format "%s %d" $master $count}] ", "])"

# removal
# remove_buffers with no instance strips every buffer, the clock tree too,
# so the names go explicitly and the count removed is checked. The joined
# nets are routed again incrementally, so that the estimate covers them. The
# incremental route needs the routes that the first estimate loaded: started
# before it, it stopped with GRT-0703.
set instances_before [llength [$block getInsts]]
global_route -start_incremental
remove_buffers {*}[lmap name $names {get_cells $name}]
global_route -end_incremental
set removed [expr {$instances_before - [llength [$block getInsts]]}]
set left 0
foreach name $names {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$removed != [llength $names] || $left} {
  stop "removal took $removed cells for [llength $names] hold cells, $left of them left"
}

estimate_parasitics -global_routing
read_port_constraints
lassign [unestimated] drivers_after nets_after
puts "without hold cells: $drivers_after unannotated drivers, $nets_after nets without a global route"
if {$drivers_after > $drivers_before || $nets_after > $nets_before} {
  stop "the joined nets carry no estimate after the reroute"
}
set after [endpoint_slacks]
report_slacks "without hold cells" $after $margin

# per endpoint, before and after
if {[dict size $after] != [dict size $before]} {
  stop "[dict size $before] endpoints with the hold cells, [dict size $after] without"
}
set file [open $::env(HEADROOM_OUT) w]
set lost 0.0
dict for {pin slack} $after {
  if {![dict exists $before $pin]} {
    stop "endpoint $pin has no hold slack with the hold cells"
  }
  puts $file [format "%s\t%.3f\t%.3f" $pin [dict get $before $pin] $slack]
  set lost [expr {max($lost, [dict get $before $pin] - $slack)}]
}
close $file
puts [format "%s at %s: %d of %d endpoints need hold cells (under 0 ps without them), %d under %s ps; the most that one endpoint's slack lost %.2f ps" \
  [file tail $database] $::env(CORNERS) [count_under $after 0] [dict size $after] [count_under $after $margin] $margin $lost]
