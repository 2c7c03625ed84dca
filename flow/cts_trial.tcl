source flow/load.tcl
load_stage build/flow/detail_place.odb

set block [ord::get_db_block]

# macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off for the build and
# hung on the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# The platform's clock wire estimate is M1-like. The trunk and branches run
# on M5 and above.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

# The tree builder takes the clock gates for macros and pads the register
# branches with chains of delay buffers to match them (up to 1 ns of
# insertion in the first trial), so that padding is left out.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay

foreach {iterm net} $macro_clocks {
  $iterm connect $net
}
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# insertion delay and skew
# Every register and macro clock pin counts, at the slow corner.
report_clock_skew -setup
set failed 0
dict for {clock pins} [::clock_arrival::latencies {}] {
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [expr {[dict get $corners slow] * 1e12}]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  puts [format "clock %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps (limits %s and %s ps)" \
    $clock [llength $arrivals] $earliest $latest $skew $::env(CTS_LATENCY_LIMIT) $::env(CTS_SKEW_LIMIT)]
  if {$latest > $::env(CTS_LATENCY_LIMIT) || $skew > $::env(CTS_SKEW_LIMIT)} {
    set failed 1
  }
}
puts [expr {$failed ? "trial tree misses its limits" : "trial tree within its limits"}]

report_stage
save_stage cts_trial
