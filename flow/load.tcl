# fast link libraries
# A cell's arcs come from the first library read that holds it, and an arc set
# that only a later corner's library has is dropped (STA-1111). The stages that
# repair or judge hold read the FF library of RVT simple gates first, because
# its XOR2, XNOR2 and HAxp5 cells have unconditional arcs that the SS library
# lacks, and without them hold at FF read up to 5.8 ps better than with the
# fast corner alone. Every other cell keeps its SS link cell, since
# repair_design sized and buffered differently with all FF libraries first
# (runs/closing_1_5.rst).
proc read_libraries {{fast_link 0}} {
  source $::env(PLATFORM_TCL)
  define_corners {*}$::env(CORNERS)
  set first {}
  if {$fast_link} {
    set first $::env(FAST_LINK_LIB_FILES)
    if {"fast" ni $::env(CORNERS) || ![llength $first]} {
      puts "FAIL read_libraries: no fast corner or no FAST_LINK_LIB_FILES to read first"
      exit 1
    }
    foreach library $first {
      if {$library ni $::env(FAST_LIB_FILES)} {
        puts "FAIL read_libraries: $library is not one of FAST_LIB_FILES"
        exit 1
      }
      read_liberty -corner fast $library
    }
  }
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      if {$corner eq "fast" && $library in $first} continue
      read_liberty -corner $corner $library
    }
  }
}

# A trial reads and writes its own folder, named by STAGE_INPUT and
# STAGE_SAVE_DIR, and leaves the flow's databases alone.
proc load_stage {database {fast_link 0}} {
  read_libraries $fast_link
  if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
    set database $::env(STAGE_INPUT)
  }
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
  set_dont_use $::env(DONT_USE_CELLS)

  # The scan stage swaps the scan flops in by odb, so synthesis must not map
  # them, but repair may size them. Barred, a weak flop on a critical launch
  # stayed at x1.
  unset_dont_use [get_lib_cells SDFH*]
  set_thread_count $::env(NUM_CORES)
  if {[llength [[ord::get_db_block] getTrackGrids]]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}

proc save_stage {stage} {
  set folder build/flow
  if {[info exists ::env(STAGE_SAVE_DIR)] && $::env(STAGE_SAVE_DIR) ne ""} {
    set folder $::env(STAGE_SAVE_DIR)
    file mkdir $folder
  }
  write_db $folder/$stage.odb
}

# hold buffers
# The platform's don't-use list bars every xp67 cell, its hold buffers among
# them. Hold repair may take those. It may also cost setup slack, since a
# shift path's buffer goes at a flop output that feeds logic too: without
# that, repair stopped at 0.1 ps with RSZ-0064. A setup pass follows every
# call.
# With "keep_setup", the pass may not cost setup slack: the stages end with
# one such pass after their last setup pass.
proc repair_hold {margin {mode allow_setup}} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells

  # The resizer places a hold cell at the first driver of the path whose
  # moved loads keep the setup margin, so the launching register comes first.
  # This pass refuses any point that would leave less than the stage's setup
  # margin and moves on towards the endpoint; the pass after it mends what
  # no point of a path could take at that margin.
  repair_timing -hold -hold_margin $margin -setup_margin $::env(SETUP_SLACK_MARGIN)
  if {$mode eq "keep_setup"} {
    repair_timing -hold -hold_margin $margin
  } else {
    repair_timing -hold -hold_margin $margin -allow_setup_violations
  }
  set_dont_use $delay_cells
}

# setup after hold
# A setup pass that follows a hold pass keeps the hold buffers: the resizer's
# unbuffer move removed the buffers that the hold pass had just placed, and
# global route then ended at -17.9 ps of hold at FF. Downsizing is left out
# as well, so no hold buffer is resized by it.
proc repair_setup_keeping_hold {} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -skip_size_down
}

# design repair with margins
# Slew and capacitance are repaired with a margin, and long nets get
# repeaters, since routed slew read up to 1.36 times the global-route figure
# on the pins that missed the limit. doc/physical_plan.rst derives the
# figures.
proc repair_design_with_margins {} {
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH)
}

# The same after the timing passes, with scan_en's case analysis lifted so
# that the enable tree is repaired too.
proc repair_design_after_timing {} {
  unset_case_analysis [get_ports scan_en]
  repair_design_with_margins
  set_case_analysis 0 [get_ports scan_en]
}

# the stage's end figures: worst setup and hold, and the endpoints under the
# hold margin
# port constraints on the parasitics in use
# The SDC's port delays count from a reference register clock pin that the
# sign-off's at_mean_arrival picks when the SDC is read: the pin nearest the
# mean arrival, over the corners loaded and with the parasitics then in
# place. Read at load, before any estimate and with both corners, it picked
# a pin 3.9 ps later at FF than a session with the fast corner alone on the
# global-route estimate, so port paths read that much more hold slack than
# the sign-off gives (release 1.4's global-route database, runs/closing_1_5.rst).
# Read again once the stage's parasitics are in place, the two sessions
# agreed within 0.3 ps.
proc read_port_constraints {} {
  read_sdc $::env(SDC_FILE)
}

proc report_stage_margins {hold_margin} {
  set under [llength [sta::find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $hold_margin]]
  puts [format "stage end: setup %.1f ps (margin %s), hold %.1f ps, %d endpoints under the hold margin of %s ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] $::env(SETUP_SLACK_MARGIN) \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $under $hold_margin]
}

# pins whose slew at the slow corner is over the given target, in ps, on the
# parasitics in use
proc count_slew_over {target} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      foreach edge {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $edge]
        if {$slew ne "" && $slew > $target} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

# Global route keeps the gcells that it leaves over capacity as markers of
# the category "Global route", made only when some are over. The rounds clear
# it before each reroute, so that what is left afterwards is that reroute's.
proc clear_route_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

# gcells over capacity and their summed overflow after the last reroute
proc route_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return {0 0}
  }
  set gcells 0
  set overflow 0
  set categories [list $category]
  while {[llength $categories]} {
    set categories [lassign $categories current]
    lappend categories {*}[$current getMarkerCategories]
    foreach marker [$current getMarkers] {
      if {![regexp {overflow:(-?[0-9]+)} [$marker getComment] -> value]} {
        error "route_overflow: unread marker [$marker getComment]"
      }
      incr gcells
      incr overflow $value
    }
  }
  if {$gcells != [$category getMarkerCount]} {
    error "route_overflow: read $gcells markers of [$category getMarkerCount]"
  }
  return [list $gcells $overflow]
}

# the end test of a closing round at global route: no pin over the slew
# target, hold at FF and setup at SS at or above their floors; or the last
# round
proc route_closed {round} {
  set over [count_slew_over $::env(ROUTE_SLEW_TARGET)]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  lassign [route_overflow] gcells overflow
  set closed [expr {$over == 0 && $hold >= $::env(ROUTE_HOLD_FLOOR) && $setup >= $::env(ROUTE_SETUP_FLOOR)}]
  puts [format "closing round %d: %d pins over the slew target of %s ps, hold %.1f ps (floor %s), setup %.1f ps (floor %s), %d gcells over capacity (overflow %d): %s" \
    $round $over $::env(ROUTE_SLEW_TARGET) $hold $::env(ROUTE_HOLD_FLOOR) $setup $::env(ROUTE_SETUP_FLOOR) $gcells $overflow \
    [expr {$closed ? "closed" : ($round >= $::env(ROUTE_CLOSING_ROUNDS) ? "NOT CLOSED, last round" : "another round")}]]
  return [expr {$closed || $round >= $::env(ROUTE_CLOSING_ROUNDS)}]
}

proc macro_instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  string compare [$a getName] [$b getName]
}

proc report_stage {} {
  report_checks -path_delay max -scenes slow -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -scenes fast -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
}

proc remove_unloaded_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        break
      }
    }
  }
}

# clusters by location
# A set of sinks is halved across its longer side until each part holds at
# most the limit and spans at most the given width plus height, so each part
# stays compact.
proc split_by_location {items limit span} {
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= 1 || ([llength $items] <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set parts [expr {max(2, int(ceil([llength $items] / double($limit))))}]
  set cut [expr {int(ceil($parts / 2.0)) * [llength $items] / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $cut end] $limit $span]]
}
