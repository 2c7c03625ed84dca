proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set database $::env(BUMP_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
read_db $database
set source [string map [list "[pwd]/" ""] $database]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set radius [expr {$pad / 2.0}]
if {$pad <= 0 || $pad >= $pitch} {
  stop "pad of $pad um on a pitch of $pitch um"
}

# M9 straps
# Each strap is kept as its centre line, on which every point lies on metal.
foreach net {VDD VSS} {
  set lines($net) {}
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    stop "no net $net"
  }
  foreach swire [$found getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne "M9"} continue
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x1 - $x0 < $y1 - $y0} {
        set half [expr {($x1 - $x0) / 2}]
        lappend lines($net) [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
      } else {
        set half [expr {($y1 - $y0) / 2}]
        lappend lines($net) [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
      }
    }
  }
  if {![llength $lines($net)]} {
    stop "$net has no M9 straps in $database"
  }
}

# memories
set memories {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend memories [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
if {![llength $memories]} {
  stop "no memories in $database"
}

proc clamp {value low high} {
  expr {min(max($value, $low), $high)}
}

# bump array
# The array is the top level's, so only its phase over the die is chosen here.
# Bump (0, 0) of the array is VDD, and VDD takes every bump whose column and
# row add up to an even number. A bump belongs to the block when its centre
# lies at least the margin inside the die edge.
proc array_bumps {phase_x phase_y margin} {
  global pitch die_west die_south die_east die_north
  set bumps {}
  set first_column [expr {int(ceil(($die_west + $margin - $phase_x) / $pitch))}]
  set last_column [expr {int(floor(($die_east - $margin - $phase_x) / $pitch))}]
  set first_row [expr {int(ceil(($die_south + $margin - $phase_y) / $pitch))}]
  set last_row [expr {int(floor(($die_north - $margin - $phase_y) / $pitch))}]
  for {set row $first_row} {$row <= $last_row} {incr row} {
    for {set column $first_column} {$column <= $last_column} {incr column} {
      set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
      lappend bumps [list [expr {$row - $first_row}] [expr {$column - $first_column}] $net \
        [expr {$phase_x + $column * $pitch}] [expr {$phase_y + $row * $pitch}]]
    }
  }
  return $bumps
}

# Distance from a memory's outline to the edge of the nearest pad of the net.
proc memory_reach {bumps memory net} {
  global radius
  lassign $memory x0 y0 x1 y1
  set best 1e9
  foreach bump $bumps {
    lassign $bump row column bump_net x y
    if {$bump_net ne $net} continue
    set distance [expr {hypot([clamp $x $x0 $x1] - $x, [clamp $y $y0 $y1] - $y) - $radius}]
    set best [expr {min($best, max($distance, 0.0))}]
  }
  return $best
}

# phase
# Unless the top level gives one in BUMP_PHASE, the phase is searched over one
# period of the VDD lattice (two pitches across, one up) for the smallest
# reach from any memory to a pad of either net, counting only pads that lie
# wholly on the die. The memories draw the densest current, and those on the
# south edge lie furthest from a bump row.
set step 0.5
if {[info exists ::env(BUMP_PHASE)] && [llength $::env(BUMP_PHASE)] == 2} {
  lassign $::env(BUMP_PHASE) phase_x phase_y
  set how "given"
} else {
  set best {}
  for {set i 0} {$i < 2 * $pitch / $step} {incr i} {
    for {set j 0} {$j < $pitch / $step} {incr j} {
      set bumps [array_bumps [expr {$i * $step}] [expr {$j * $step}] $radius]
      set reach 0.0
      foreach memory $memories {
        foreach net {VDD VSS} {
          set reach [expr {max($reach, [memory_reach $bumps $memory $net])}]
        }
      }
      set score [list $reach [expr {-[llength $bumps]}]]
      if {![llength $best] || [lindex $score 0] < [lindex $best 0 0] - 1e-6 ||
          ([lindex $score 0] < [lindex $best 0 0] + 1e-6 && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score [expr {$i * $step}] [expr {$j * $step}]]
      }
    }
  }
  lassign $best score phase_x phase_y
  set how [format "chosen for a memory reach of %.1f um" [lindex $score 0]]
}
set bumps [array_bumps $phase_x $phase_y 0.0]
if {![llength $bumps]} {
  stop "no bump lies on the die at phase ($phase_x, $phase_y)"
}

# feed points
# A bump's pad sits over every M9 strap of its net that crosses the pad, so
# each strap is fed along its centre line inside the pad outline, one point a
# micron. One point a bump would leave the thin M9 to spread the current.
set spacing 1.0
set sources {VDD {} VSS {}}
set bare {}
foreach bump $bumps {
  lassign $bump row column net x y
  set count 0
  foreach line $lines($net) {
    lassign $line x0 y0 x1 y1
    if {$x0 == $x1} {
      set offset [expr {abs($x0 - $x)}]
      if {$offset > $radius} continue
      set half [expr {sqrt($radius * $radius - $offset * $offset)}]
      set low [expr {max($y - $half, $y0)}]
      set high [expr {min($y + $half, $y1)}]
    } else {
      set offset [expr {abs($y0 - $y)}]
      if {$offset > $radius} continue
      set half [expr {sqrt($radius * $radius - $offset * $offset)}]
      set low [expr {max($x - $half, $x0)}]
      set high [expr {min($x + $half, $x1)}]
    }
    if {$high < $low} continue
    set points [expr {int(floor(($high - $low) / $spacing)) + 1}]
    set start [expr {($low + $high - ($points - 1) * $spacing) / 2}]
    for {set k 0} {$k < $points} {incr k} {
      set along [expr {$start + $k * $spacing}]
      if {$x0 == $x1} {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $x0 $along]
      } else {
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $along $y0]
      }
      incr count
    }
  }
  if {!$count} {
    lappend bare [format "%s at (%.3f, %.3f)" $net $x $y]
  }
}
if {[llength $bare]} {
  stop "no M9 strap under the pads of [join $bare {, }]"
}

# hand-off map
set row_names "ABCDEFGHJKLMNPRTUVWY"
set origin [format "bumps at %s um with %s um pads, phase (%.3f, %.3f) um from the die origin, %s" \
  $pitch $pad $phase_x $phase_y $how]
set csv [open $::env(BUMP_CSV) w]
puts $csv "# generated by scripts/bump_map.tcl from $source"
puts $csv "# $origin"
puts $csv "name,net,x,y,pad"
foreach bump $bumps {
  lassign $bump row column net x y
  set name [format "%s%d" [string index $row_names $row] [expr {$column + 1}]]
  puts $csv [format "%s,%s,%.3f,%.3f,%s" $name $net $x $y $pad]
}
close $csv

# sign-off sources
set toml [open $::env(BUMP_TOML) w]
puts $toml "# generated by scripts/bump_map.tcl from $source"
puts $toml "# $origin"
puts $toml "# each pad feeds the M9 straps of its net under it, one point a micron"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \["
  foreach point [dict get $sources $net] {
    puts $toml "  $point,"
  }
  puts $toml "\]"
}
close $toml

set counts {}
foreach net {VDD VSS} {
  set pads 0
  foreach bump $bumps {
    if {[lindex $bump 2] eq $net} {
      incr pads
    }
  }
  lappend counts [format "%d %s pads (%d points)" $pads $net [llength [dict get $sources $net]]]
}
puts [format "bump map of %s: %s; %s" [file tail $database] $origin [join $counts ", "]]
