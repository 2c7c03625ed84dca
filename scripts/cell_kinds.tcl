set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

# kinds by master name
# Fill, decap and tap cells are left out, as in the threshold share. The
# clock network's buffers and delay cells are also counted apart, by the
# tree builder's and the flow's instance names.
proc kind {master} {
  switch -regexp -- $master {
    {^HB} { return "delay cells" }
    {^BUF} { return "buffers" }
    {^INV} { return "inverters" }
    {^ICG} { return "clock gates" }
    {^(S?DFF|SDF|DHL|DLL)} { return "registers" }
    {^TIE} { return "ties" }
    default { return "logic" }
  }
}

set kinds {}
set areas {}
set flavours {}
set flavour_areas {}
set clock_cells 0
set clock_area 0.0
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} continue
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    puts "FAIL $name has no threshold flavour"
    exit 1
  }
  set size [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set group [kind $name]
  if {$group in {buffers "delay cells"} && [regexp {^(clkbuf|clkload|clock_|delaybuf)} [$inst getName]]} {
    incr clock_cells
    set clock_area [expr {$clock_area + $size}]
  }
  dict incr kinds $group
  dict set areas $group [expr {[dict exists $areas $group] ? [dict get $areas $group] + $size : $size}]
  dict incr flavours $flavour
  dict set flavour_areas $flavour [expr {[dict exists $flavour_areas $flavour] ? [dict get $flavour_areas $flavour] + $size : $size}]
  incr cells
  set area [expr {$area + $size}]
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

puts [format "%-16s %8s %12s" kind cells "area (um2)"]
foreach group {buffers "delay cells" inverters "clock gates" registers ties logic} {
  if {![dict exists $kinds $group]} {
    dict set kinds $group 0
    dict set areas $group 0.0
  }
  puts [format "%-16s %8d %12.1f" $group [dict get $kinds $group] [dict get $areas $group]]
}
foreach flavour {SL L R} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  set size [expr {[dict exists $flavour_areas $flavour] ? [dict get $flavour_areas $flavour] : 0.0}]
  puts [format "%-16s %8d %12.1f  %.1f%% of cells" "flavour $flavour" $count $size [expr {100.0 * $count / $cells}]]
}
puts [format "%s: %d cells, %.1f um2; buffers and delay cells %d, %.1f um2, of which %d, %.1f um2 in the clock network" \
  [file tail $database] $cells $area [expr {[dict get $kinds buffers] + [dict get $kinds "delay cells"]}] \
  [expr {[dict get $areas buffers] + [dict get $areas "delay cells"]}] $clock_cells $clock_area]
