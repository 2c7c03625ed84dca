# One side of the global-route estimate's correlation, at the slow corner.
#   RC_SIDE=estimate: the global-route database, the platform's RC and, with
#     RC_OWN set, flow/route_rc.tcl; writes the estimate as SPEF, the
#     global-route wire length of every signal net by layer, and pin slews.
#   RC_SIDE=extracted: the final database with the sign-off's SPEF; writes
#     pin slews.
# scripts/rc_correlation.py reads the files. Any missing input stops the run.
set ::clock_tree_built 1
source flow/load.tcl
foreach key {RC_SIDE RC_ODB RC_OUT} {
  if {![info exists ::env($key)] || $::env($key) eq ""} {
    error "rc_correlation: $key is not set"
  }
}
if {![file exists $::env(RC_ODB)]} {
  error "rc_correlation: no database $::env(RC_ODB)"
}
read_libraries
read_db $::env(RC_ODB)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
set_thread_count $::env(NUM_CORES)
set out $::env(RC_OUT)
file mkdir [file dirname $out]
set block [ord::get_db_block]

if {$::env(RC_SIDE) eq "estimate"} {
  if {[info exists ::env(RC_OWN)] && $::env(RC_OWN) eq "1"} {
    source flow/route_rc.tcl
  }
  estimate_parasitics -global_routing -spef_file $out.spef
  grt::create_wl_report_file $out.wl 1
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    grt::report_net_wire_length $net 1 0 1 $out.wl
  }
} elseif {$::env(RC_SIDE) eq "extracted"} {
  if {![file exists $::env(RC_SPEF)]} {
    error "rc_correlation: no SPEF $::env(RC_SPEF)"
  }
  read_spef $::env(RC_SPEF)
} else {
  error "rc_correlation: RC_SIDE must be estimate or extracted"
}

set f [open $out.slew w]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slew 0.0
    foreach edge {slew_max_rise slew_max_fall} {
      set value [get_property $pin $edge]
      if {$value ne "" && $value > $slew} { set slew $value }
    }
    puts $f "[get_full_name $pin]\t[$net getName]\t$slew"
  }
}
close $f
puts "rc_correlation: $::env(RC_SIDE) written to $out"
