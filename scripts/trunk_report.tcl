# The designed trunk's nets in a database, against their plan
# (make trunk-report TRUNK_ODB=...; flow/trunk.tcl).
#
# For each trunk net: the planned runs' length and layers, the length of its
# saved global-route guides by layer, and, on a routed database, its wires'
# length by layer. On a routed database the check fails when a net's wire on
# M6 and M7 falls short of 90% of its planned length or runs longer than
# 110% of it, or when more than TRUNK_JOG um of it lies on M2 to M5 (the
# pins' vias and jogs): the router has then not kept the planned runs.

source flow/load.tcl
source flow/trunk.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set database $::env(TRUNK_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
read_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets [trunk::nets_in_block]
if {[dict size $nets] == 0} {
  stop "$database has no designed trunk"
}
set jog_limit $::env(TRUNK_JOG)

# wire length by layer of a routed net: each path segment's length on its
# layer (vias count nothing)
proc wire_lengths {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  foreach shape [trunk::wire_shapes $wire] {
    lassign $shape layer x1 y1 x2 y2
    set dx [expr {$x2 - $x1}]
    set dy [expr {$y2 - $y1}]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) \
      + max($dx, $dy) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return $lengths
}

proc guide_lengths {net} {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) \
      + max([$box dx], [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  }
  return $lengths
}

proc format_lengths {lengths} {
  set out {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend out [format "%s %.1f" $layer [dict get $lengths $layer]]
  }
  return [expr {[llength $out] ? [join $out ", "] : "none"}]
}

set routed 0
set failed 0
puts [format "%-22s %-28s %s" net planned "guides by layer (um) / wires by layer (um)"]
dict for {name entry} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stop "no net $name"
  }
  set planned [dict create]
  foreach run [dict get $entry runs] {
    lassign $run layer x1 y1 x2 y2
    dict set planned $layer [expr {([dict exists $planned $layer] ? [dict get $planned $layer] : 0) + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  set total [trunk::run_length $entry]
  puts [format "%-22s %-28s guides: %s" $name [format_lengths $planned] [format_lengths [guide_lengths $net]]]
  if {[$net getWire] eq "NULL"} continue
  set routed 1
  set wires [wire_lengths $net]
  puts [format "%-22s %-28s wires:  %s" "" "" [format_lengths $wires]]
  set upper 0.0
  set lower 0.0
  dict for {layer length} $wires {
    if {$layer in {M6 M7}} {
      set upper [expr {$upper + $length}]
    } else {
      set lower [expr {$lower + $length}]
    }
  }
  if {$upper < 0.9 * $total || $upper > 1.1 * $total || $lower > $jog_limit} {
    puts [format "  %s: %.1f um on M6 and M7 against %.1f planned, %.1f um below M6 (limit %s): not as planned" \
      $name $upper $total $lower $jog_limit]
    incr failed
  }
}
# the taps' combs (CTS_TRUNK_TAP_COMB), listed without a verdict: their
# length follows their leaves
dict for {name entry} [trunk::comb_nets_in_block] {
  set net [$block findNet $name]
  puts [format "%-22s %-28s guides: %s" $name "comb" [format_lengths [guide_lengths $net]]]
  if {[$net getWire] ne "NULL"} {
    puts [format "%-22s %-28s wires:  %s" "" "" [format_lengths [wire_lengths $net]]]
  }
}
if {!$routed} {
  puts "trunk report: [dict size $nets] trunk nets, not routed; guides listed"
} elseif {$failed} {
  stop "$failed of [dict size $nets] trunk nets not routed as planned"
} else {
  puts "trunk report: all [dict size $nets] trunk nets routed as planned"
}
