# worst setup path at SS and worst hold path at FF, in one mode
# One corner and one mode a session (CORNERS, PATHS_MODE): slow reports
# setup, fast reports hold, on the parasitics of that corner's view
# (build/views/clu_<ss|ff>.spef). A missing database, SPEF or constraint
# file fails the run, and so does a mode with no path.
source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNERS)
set tag [dict get {slow ss fast ff} $corner]
set delay [dict get {slow max fast min} $corner]
foreach file [list $::env(PATHS_ODB) $::env(PATHS_SPEF_DIR)/clu_$tag.spef \
    $::env(PATHS_SDC)] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
set mode $::env(PATHS_MODE)
read_libraries
read_db $::env(PATHS_ODB)
set_thread_count 4
set ::clock_tree_built 1
read_spef $::env(PATHS_SPEF_DIR)/clu_$tag.spef
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  stop "no $delay path in mode $mode at $corner"
}
puts "mode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}]"
report_checks -path_delay $delay -fields {slew cap fanout} -digits 1
