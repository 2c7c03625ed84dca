# clock insertion by level on a routed database, for clk and pclk
# One corner a session (CORNERS), with parasitics from a named SPEF
# (LEVELS_SPEF) or extracted from the routed database. The levels are those
# of scripts/clock_levels.tcl; its arrival lookup names clk, so it is
# redefined here with the clock as a variable. A missing database, an
# unrouted database or a clock with no sink fails the run.
source flow/load.tcl
source scripts/clock_levels.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

set level_clock clk
proc clock_level_arrival {pin scene} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\m$scene\\M.* $::level_clock \\^ \\(clock prop" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not '$corner'"
}
set database $::env(LEVELS_ODB)
if {![file exists $database]} {
  stop "no database $database"
}
read_libraries
read_db $database
set_thread_count 4
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  stop "$database is not routed"
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set spef [expr {[info exists ::env(LEVELS_SPEF)] ? $::env(LEVELS_SPEF) : ""}]
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(LEVELS_DIR)/levels_$corner.spef
  write_spef $spef
} elseif {![file exists $spef]} {
  stop "no parasitics file $spef"
}
read_spef $spef
puts "database [file tail $database], parasitics [file tail $spef], corner $corner"

# a designed trunk's nets must carry parasitics (flow/trunk.tcl)
source flow/trunk.tcl
if {[catch {trunk::check_parasitics $corner} message]} {
  stop $message
}

foreach level_clock {clk pclk} {
  puts "clock $level_clock"
  report_clock_levels $corner
  set found 0
  foreach reg [all_registers -clock_pins] {
    if {[clock_level_arrival $reg $corner] ne ""} {
      set found 1
      break
    }
  }
  if {!$found} {
    stop "no register clock pin has a propagated $level_clock arrival at $corner"
  }
}
puts "clock levels read at $corner"
