# clock tree picture, part 1: the clock network of clk as a table
# Every buffer, inverter and clock gate that clk reaches is written with its
# kind, its centre and its driver's centre, in um; macros as boxes. Buffers
# under a unit gate are its tree (unit_tree), the others the trunk. On a
# routed database the nets of the port buffer and the trunk are written as
# their wires' path segments with their layers, and the cells on them are
# marked so that no driver-to-cell line is drawn for them.
# scripts/clock_picture.py draws the table (make clock-picture).
source flow/load.tcl
source flow/trunk.tcl
read_libraries
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_TSV) w]
set die [$block getDieArea]
puts $out "die\t-\t[expr {[$die xMax] / $dbu}]\t[expr {[$die yMax] / $dbu}]\t0\t0\t0"

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clock_port* $name]} { return port }
  if {[regexp {(^|/)clock_delay[0-9]*$} $name]} { return delay }
  if {[regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} { return unit }
  if {[regexp {^ICG} $master]} { return register }
  if {[regexp {^(BUF|INV|CKINV)} $master]} { return trunk }
  return sink
}

set port [$block findBTerm clk]
if {$port eq "NULL"} {
  error "no clk port"
}
set box [$port getBBox]
# the wires of a routed trunk net, one row a path segment, with its layer
# in the last column: the picture draws them as routed
proc write_wires {out net} {
  set count 0
  foreach shape [trunk::wire_shapes [$net getWire]] {
    lassign $shape layer x1 y1 x2 y2
    regsub {^M} $layer "" number
    puts $out [format "wire\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s" [$net getName] \
      [expr {$x1 / $::dbu}] [expr {$y1 / $::dbu}] [expr {$x2 / $::dbu}] [expr {$y2 / $::dbu}] $number]
    incr count
  }
  return $count
}

set queue [list [list [$port getNet] [expr {[$box xCenter] / $dbu}] [expr {[$box yCenter] / $dbu}] 0 port]]
set counts {}
set sinks 0
set wire_rows 0
while {[llength $queue]} {
  lassign [lindex $queue end] net dx dy below_unit driver_kind
  set queue [lrange $queue 0 end-1]
  # a routed net of the port buffer or the trunk is drawn as routed, and its
  # cells are then drawn without the driver-to-cell line
  set drawn 0
  if {$driver_kind in {port trunk} && [$net getWire] ne "NULL"} {
    incr wire_rows [write_wires $out $net]
    set drawn 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set kind [kind $inst]
    if {[[$inst getMaster] isBlock] || $kind eq "sink"} {
      incr sinks
      continue
    }
    # a clock gate's enable and test enable are not on the clock
    if {$kind in {unit register} && [[$iterm getMTerm] getName] ne "CLK"} continue
    # buffers under a unit gate are the unit's own tree, not the trunk
    if {$kind eq "trunk" && $below_unit} {
      set kind unit_tree
    }
    lassign [centre $inst] x y
    dict incr counts $kind
    puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%d" $kind [$inst getName] $x $y $dx $dy $drawn]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $x $y [expr {$below_unit || $kind eq "unit"}] $kind]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t0" [$inst getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $out
if {![dict exists $counts trunk] || ![dict exists $counts unit]} {
  error "clock picture: no trunk or no unit gates reached from clk ($counts)"
}
puts "clock picture table: $counts, $sinks register and macro clock pins, $wire_rows routed trunk wire segments"
