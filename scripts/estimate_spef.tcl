source flow/load.tcl

# A database before routing gets its stage's estimate written as a SPEF, so
# that make power-ratio can read it (POWER_SPEF): global route's own layer RC
# on its saved routes, or the placement estimate.
set database $::env(ESTIMATE_ODB)
set estimate $::env(ESTIMATE)
set spef $::env(ESTIMATE_SPEF)
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
if {$estimate ni {placement global_route}} {
  puts "FAIL unknown estimate '$estimate'"
  exit 1
}
if {[llength $::env(CORNERS)] != 1} {
  puts "FAIL one corner a session, not '$::env(CORNERS)'"
  exit 1
}

set ::clock_tree_built 1
load_stage $database
if {$estimate eq "global_route"} {
  source flow/route_rc.tcl
  estimate_parasitics -global_routing -spef_file $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}
if {![file exists $spef] || [file size $spef] == 0} {
  puts "FAIL no parasitics written to $spef"
  exit 1
}
puts "[file tail $database]: $estimate estimate written to $spef"
