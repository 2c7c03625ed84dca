set database $::env(CHECK_ODB)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

# Fill, decap and tap cells are no logic, so they are left out: LEF classes
# CORE SPACER (fill and the ASAP7 decaps) and CORE WELLTAP, and any
# FILLER, DECAP or TAPCELL master whatever its class.
set flavours {SL SLVT L LVT R RVT}
set counts {SLVT 0 LVT 0 RVT 0}
set excluded {}
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    dict incr excluded $name
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    dict incr unknown $name
    continue
  }
  dict incr counts [dict get $flavours $suffix]
}

dict for {name count} $excluded {
  puts "left out: $count $name"
}
if {[dict size $unknown]} {
  dict for {name count} $unknown {
    puts "no threshold flavour: $count $name"
  }
  puts "FAIL [dict size $unknown] masters have no _SL, _L or _R suffix"
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}
foreach flavour {SLVT LVT RVT} {
  set share($flavour) [expr {100.0 * [dict get $counts $flavour] / $cells}]
}
set limit [expr {100.0 * $::env(SLVT_MAX_SHARE)}]
set verdict [expr {$share(SLVT) <= $limit ? "met" : "missed"}]
puts [format "threshold mix of %d cells in %s: SLVT %.1f%% (limit %.0f%%), LVT %.1f%%, RVT %.1f%%: %s" \
  $cells [file tail $database] $share(SLVT) $limit $share(LVT) $share(RVT) $verdict]
if {$verdict ne "met"} {
  exit 1
}
