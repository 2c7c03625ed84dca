set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# utilization at floorplan
# Synthesized cells count with their flops at the scan flop's area, as the
# outline was set, and macros count in full.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set floorplan_dbu [$floorplan getDbUnitsPerMicron]
set scan_twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour] && [dict exists $scan_twin $base]} {
    set master [$floorplan_db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($floorplan_dbu) / $floorplan_dbu}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($floorplan_dbu) / $floorplan_dbu}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "utilization at floorplan %.2f%%" $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
  fail [format "utilization %.2f%% is not within a point of %s%%" $utilization $::env(CORE_UTILIZATION)]
}

# placed design
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [$core xMin]
set core_east [$core xMax]
set core_south [$core yMin]
set core_north [$core yMax]

# outline
set aspect [expr {double([$core dx]) / [$core dy]}]
puts [format "core %.2f x %.2f um, aspect %.3f" [microns [$core dx]] [microns [$core dy]] $aspect]
if {abs($aspect * $::env(CORE_ASPECT_RATIO) - 1.0) > 0.01} {
  fail [format "core aspect %.3f is not 1 / %s" $aspect $::env(CORE_ASPECT_RATIO)]
}

# pin sides
source [file join [file dirname [info script]] pin_sides.tcl]
foreach failure [pin_side_failures $block] {
  fail $failure
}
set top_layer [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_layer} {
        fail "pin [$bterm getName] is above $::env(MAX_ROUTING_LAYER)"
      }
    }
  }
}

# macros
# Pins sit on the left edge of the unrotated views. Lane 0's macros stand in
# the north half as R0 or MY, lane 1's in the south half as MX or R180, the
# tower memories west of every bank, and each pin edge faces the channel of
# its pair or open core, never a core edge.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [expr {($core_south + $core_north) / 2}]
set channel [expr {round($::env(MACRO_CHANNEL) * [$block getDbUnitsPerMicron])}]
set towers_east $core_west
set banks_west $core_east
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set lane [expr {[regexp {g_(?:tower|lane)\\?\[1\\?\]} $name] ? 1 : 0}]
  if {$lane == 0 && ([$box yMin] < $middle || $orientation ni {R0 MY})} {
    fail "macro $name of lane 0 is not an R0 or MY macro in the north half"
  }
  if {$lane == 1 && ([$box yMax] > $middle || $orientation ni {MX R180})} {
    fail "macro $name of lane 1 is not an MX or R180 macro in the south half"
  }
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set towers_east [expr {max($towers_east, [$box xMax])}]
  } else {
    set banks_west [expr {min($banks_west, [$box xMin])}]
  }
  if {$orientation in {R0 MX}} {
    set pin_edge [$box xMin]
    set direction -1
    if {$pin_edge - $core_west < $channel} {
      fail "macro $name faces the west core edge"
    }
  } else {
    set pin_edge [$box xMax]
    set direction 1
    if {$core_east - $pin_edge < $channel} {
      fail "macro $name faces the east core edge"
    }
  }
  foreach other $macros {
    set them [$other getBBox]
    if {$other eq $inst || [$them yMin] >= [$box yMax] || [$them yMax] <= [$box yMin]} continue
    set near_edge [expr {$direction > 0 ? [$them xMin] : [$them xMax]}]
    set gap [expr {$direction * ($near_edge - $pin_edge)}]
    if {$gap < 0 || $gap > 1.5 * $channel} continue
    set other_pin_edge [expr {[$other getOrient] in {R0 MX} ? [$them xMin] : [$them xMax]}]
    if {$other_pin_edge != $near_edge} {
      fail "macro $name faces the back of [$other getName] across its channel"
    }
  }
}
if {$towers_east > $banks_west} {
  fail "tower memories do not stand west of the partial-sum banks"
}

# keep-outs
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells stand inside a macro keep-out of $::env(MACRO_HALO) um"
}
set channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr channels
  }
}
if {$channels == 0} {
  fail "no channel between facing macros has a placement blockage"
}

# routing layers in the settings
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {$::env($setting) ni {M1 M2 M3 M4 M5 M6 M7}} {
    fail "$setting is $::env($setting), outside M1 to M7"
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals stop at $::env(MAX_ROUTING_LAYER), not M7"
}

# scan flops
# Every flop is a scan flop with its scan enable on scan_en or its buffer
# tree, and so is the test enable of every clock gate.
set scan_enable_nets([[$block findNet scan_en] getName]) 1
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![info exists scan_enable_nets([$output getName])]} {
      set scan_enable_nets([$output getName]) 1
      lappend queue $output
    }
  }
}
set plain 0
set loose 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  }
  if {[string match SDF* $master] || [string match ICG* $master]} {
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || ![info exists scan_enable_nets([$enable getName])]} {
      incr loose
    }
  }
}
if {$plain} {
  fail "$plain flops are not scan flops"
}
if {$loose} {
  fail "$loose scan flops or clock gates have their scan enable off scan_en"
}

# chains
# Each chain is followed from its scan input port through buffers to scan
# inputs and on from each flop's output, until it reaches its scan output
# port. Every scan flop must lie on exactly one chain.
proc next_on_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chain 0
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ended ""
  while {$net ne "NULL"} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      fail "chain $chain breaks or forks after $length flops"
      break
    }
    lassign [lindex $next 0] kind target
    if {$kind eq "port"} {
      set ended $target
      break
    }
    incr length
    set visited([$target getName]) 1
    set net [[$target findITerm QN] getNet]
  }
  if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
    fail "chain $chain ends on $ended"
  }
  lappend lengths $length
  incr on_chain $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$on_chain != $scan_flops || [array size visited] != $scan_flops} {
  fail "[array size visited] of $scan_flops scan flops lie on the chains"
}
set core_lengths [lrange $lengths 0 7]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "clk chains are not balanced: $core_lengths"
}
puts "chain lengths: $lengths"

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
set report [open build/flow/check_floorplan.pass w]
puts $report [format "utilization %.2f%%, aspect %.3f, %d macros, pins, keep-outs, layers, scan enables and chains %s checked" \
  $utilization $aspect [llength $macros] $lengths]
close $report
puts "floorplan and scan targets met"
