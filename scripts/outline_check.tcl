source [file join [file dirname [info script]] pin_sides.tcl]

set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

set routed "not routed"
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed "routed"
    break
  }
}

# utilization
# Fill and decap (LEF class CORE SPACER) are left out. Cells, taps and macros
# count, so the figure can be set against the starting 54%, which
# check_floorplan.tcl judges at floorplan.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

# outline
# CORE_ASPECT_RATIO is height over width, and the die must be within 2% of
# its inverse.
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set target [expr {1.0 / $::env(CORE_ASPECT_RATIO)}]
set tolerance 0.02
if {abs($aspect / $target - 1.0) > $tolerance} {
  lappend failures [format "die aspect %.3f is not within 2%% of %.1f" $aspect $target]
}
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (aspect %.3f), utilization %.1f%%" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {double([$core dx]) / [$core dy]}] $utilization]

# pin sides
set pin_failures [pin_side_failures $block]
lappend failures {*}$pin_failures

foreach failure $failures {
  puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "missed" : "met"}]
puts [format "outline of %s (%s): aspect %.3f (target %.1f within 2%%), utilization %.1f%% (not judged), %d pins off their edge: %s" \
  [file tail $database] $routed $aspect $target $utilization [llength $pin_failures] $verdict]
if {[llength $failures]} {
  exit 1
}
