source flow/load.tcl
load_stage build/flow/taps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set scan_twin {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set scan_twin $plain $scan
}

# scan flops
# The kit's scan flops have more pins than the plain ones, so odb can't swap
# the masters in place. Each flop is rebuilt under its own name with the same
# nets, its scan enable on scan_en and its scan input left for stitching.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> base flavour]} continue
  if {![dict exists $scan_twin $base]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set master [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_$flavour]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# clock gate test enables
# Synthesis ties the test enable of the gates that it infers low. scan_en
# takes it over, as it already drives the gates written in the RTL.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] eq $scan_enable} continue
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "clock gates moved to scan_en: $gates"

remove_unloaded_ties
global_connect

save_stage scan
