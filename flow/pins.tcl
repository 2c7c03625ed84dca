proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# free stretches beside the macros
# West pins stand between the two lanes' tower memories, south pins between
# lane 1's tower memories and its first partial-sum bank.
set tower_top 0.0
set towers_east 0.0
foreach inst [macro_instances fakeram7_128x64] {
  set box [$inst getBBox]
  if {[$box yMin] / double($dbu) < ($core_south + $core_north) / 2} {
    set tower_top [expr {max($tower_top, [$box yMax] / double($dbu))}]
    set towers_east [expr {max($towers_east, [$box xMax] / double($dbu))}]
  }
}
set banks_west $core_north
foreach inst [macro_instances fakeregfile_64x64] {
  set banks_west [expr {min($banks_west, [[$inst getBBox] xMin] / double($dbu))}]
}
set tower_bottom [expr {$core_north + $core_south - $tower_top}]
set clearance 2.0

# west: tower stream, clock and core reset
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$tower_top + $clearance}] [expr {$tower_bottom - $clearance}]] \
  -pin_names [port_names {clk rst_n tower_*}]

# east: cluster stream
set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$tower_top + $clearance}] [expr {$tower_bottom - $clearance}]] \
  -pin_names [port_names {cluster_*}]

# south: apb and scan
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$towers_east + $clearance}] [expr {$banks_west - $clearance}]] \
  -pin_names [port_names {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}]
