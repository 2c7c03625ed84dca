set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/detail_route.odb 1

set block [ord::get_db_block]

# Extraction drops the router's patches, so this session only plans. Its
# changes go to a list that the eco stage applies to the routed database,
# and nothing here is saved.
# Extraction annotates one corner, so its SPEF is read back into each.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/flow/eco_plan.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner build/flow/eco_plan.spef
  }
}
extract_routed
read_port_constraints
report_stage

# masters before the plan
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair round
# Only when the extracted timing misses. The repair keeps every wire: a
# detailed route after new cells rerouted the whole block and met two million
# violations. Cells on the worst hold paths at FF are swapped to a slower
# threshold flavour of the same footprint (SL to L, L to R) while the setup
# slack at their outputs stays above a guard, and setup, if it misses, is
# repaired by sizing within footprints only. Only the launching flop and the
# cells after it are swapped, since a slower clock cell moves the capture
# clock of its whole branch, and a flop only where its own inputs keep 5 ps of
# hold slack.
proc slower_flavour {master} {
  if {[regsub {_SL$} $master {_L} slower]} {
    return $slower
  }
  if {[regsub {_L$} $master {_R} slower]} {
    return $slower
  }
  return ""
}

# cells of the clock network, from the clock ports down to the registers
proc clock_cells {} {
  set found {}
  set queue {}
  foreach port {clk pclk} {
    lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[dict exists $found [$inst getName]]} continue
      if {![regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} continue
      if {[regexp {^ICG} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# a slower flop asks more hold of its own data inputs
proc inputs_hold_clear {instance margin} {
  foreach pin [get_pins -of_objects $instance -filter "direction==input"] {
    if {![regexp {/(D|SI)$} [get_full_name $pin]]} continue
    set hold [get_property $pin slack_min]
    if {$hold ne "INF" && $hold < $margin} {
      return 0
    }
  }
  return 1
}

proc swap_for_hold {guard target passes} {
  set db [ord::get_db]
  set clock_network [clock_cells]
  set swapped 0
  set last_worst [sta::worst_slack_cmd min]
  set last_failing [llength [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $target]]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $target]
    if {![llength $ends]} {
      break
    }
    # Paths go stale once timing is queried or a cell changes, so their
    # output pins are listed first. Each path then takes the output with the
    # most setup slack, if above the guard. A path lists its pins from the
    # endpoint back, so they are walked reversed, from the launch on; walked
    # as listed, only the launching flop was ever a candidate.
    set path_outputs {}
    foreach end $ends {
      set outputs {}
      set data 0
      foreach pin [lreverse [[$end path] pins]] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL"} {
          set data [expr {[get_full_name $pin] ni {clk pclk}}]
          continue
        }
        if {[get_property $pin direction] ne "output"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master] || [dict exists $clock_network [$inst getName]]} continue
        if {[regexp {^(S?DFF|SDF|DHL|DLL)} $master]} {
          set data 1
        }
        if {$data} {
          lappend outputs $pin
        }
      }
      lappend path_outputs $outputs
    }
    set chosen {}
    foreach outputs $path_outputs {
      set best ""
      set best_slack $guard
      foreach pin $outputs {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[slower_flavour [[$inst getMaster] getName]] eq ""} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "INF" || $setup < $best_slack} continue
        if {[regexp {^(S?DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]] && ![inputs_hold_clear [$pin instance] 5]} continue
        set best $inst
        set best_slack $setup
      }
      if {$best ne ""} {
        dict set chosen [$best getName] $best
      }
    }
    if {![dict size $chosen]} {
      break
    }
    set pass_swaps {}
    dict for {name inst} $chosen {
      set master [$db findMaster [slower_flavour [[$inst getMaster] getName]]]
      if {$master ne "NULL"} {
        lappend pass_swaps [list $inst [$inst getMaster]]
        $inst swapMaster $master
        incr swapped
      }
    }
    set worst [sta::worst_slack_cmd min]
    set failing [llength [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $target]]
    puts [format "hold pass %d: %d endpoints under %.0f ps before, %d after, %d cells swapped in all, worst hold %.1f ps, worst setup %.1f ps" \
      $pass [llength $ends] $target $failing $swapped [expr {$worst * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]

    # A pass that gains neither worst slack nor failing count is undone and
    # ends the repair.
    if {$worst <= $last_worst && $failing >= $last_failing} {
      foreach swap $pass_swaps {
        lassign $swap inst master
        $inst swapMaster $master
      }
      incr swapped -[llength $pass_swaps]
      puts [format "hold passes end: pass %d improved neither the worst slack nor the failing count and is undone, %d cells swapped in all" \
        $pass $swapped]
      break
    }
    set last_worst $worst
    set last_failing $failing
  }
  return $swapped
}

# No swap leaves less than 25 ps of setup slack.
set hold_target $::env(ECO_HOLD_TARGET)
set setup_guard 25
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed slack before repair: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
if {$hold_slack < $hold_target * 1e-12} {
  swap_for_hold $setup_guard $hold_target 12
}
# setup round
# The kit's Liberty names no cell footprints, so repair_timing's footprint
# match would allow any size. Cells on failing setup paths are swapped to a
# faster flavour instead (R to L, L to SL), where the hold slack at their
# outputs stays above the guard.
proc faster_flavour {master} {
  if {[regsub {_R$} $master {_L} faster]} {
    return $faster
  }
  if {[regsub {_L$} $master {_SL} faster]} {
    return $faster
  }
  return ""
}

proc swap_for_setup {guard target passes} {
  set db [ord::get_db]
  set clock_network [clock_cells]
  set swapped 0
  set last_worst [sta::worst_slack_cmd max]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $target]
    if {![llength $ends]} {
      break
    }
    set path_outputs {}
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [get_property $pin direction] ne "output"} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master] || [dict exists $clock_network [$inst getName]]} continue
        lappend path_outputs $pin
      }
    }
    set chosen {}
    foreach pin $path_outputs {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[faster_flavour [[$inst getMaster] getName]] eq ""} continue
      set hold [get_property $pin slack_min]
      if {$hold ne "INF" && $hold < $guard} continue
      dict set chosen [$inst getName] $inst
    }
    if {![dict size $chosen]} {
      break
    }
    set pass_swaps {}
    dict for {name inst} $chosen {
      set master [$db findMaster [faster_flavour [[$inst getMaster] getName]]]
      if {$master ne "NULL"} {
        lappend pass_swaps [list $inst [$inst getMaster]]
        $inst swapMaster $master
        incr swapped
      }
    }
    set worst [sta::worst_slack_cmd max]
    puts [format "setup pass %d: %d endpoints under %.0f ps, %d cells swapped in all, worst setup %.1f ps, worst hold %.1f ps" \
      $pass [llength $ends] $target $swapped [expr {$worst * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
    if {$worst <= $last_worst} {
      foreach swap $pass_swaps {
        lassign $swap inst master
        $inst swapMaster $master
      }
      incr swapped -[llength $pass_swaps]
      puts "setup passes end: pass $pass did not improve the worst slack and is undone, $swapped cells swapped in all"
      break
    }
    set last_worst $worst
  }
  return $swapped
}

if {[sta::worst_slack_cmd max] < 0} {
  swap_for_setup 25 $::env(ECO_SETUP_MARGIN) 6
}

# threshold recovery
# Logic cells with ample setup slack move from SLVT to LVT, the same
# footprint, which cuts their leakage and slows them, so hold only gains.
# Each pass takes the SLVT cells whose outputs keep more setup slack than the
# pass's guard, on the timing that the last pass left, and is undone if the
# worst setup or hold slack falls by more than a picosecond or more pins go
# over the slew limit, since a slower flavour also drives less. Flops, clock
# gates and the clock network keep their flavour.
proc swap_for_power {guards} {
  set db [ord::get_db]
  set clock_network [clock_cells]
  set swapped 0
  foreach guard $guards {
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    set slew_before [count_slew_over $::env(ECO_SLEW_LIMIT)]
    set chosen {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match *_SL $master]} continue
      if {[regexp {^(ICG|S?DFF|SDF|DHL|DLL|TIE)} $master] || [dict exists $clock_network [$inst getName]]} continue
      set least INF
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($least eq "INF" || $slack < $least)} {
          set least $slack
        }
      }
      # get_property gives slack in the SDC's unit, ps
      if {$least ne "INF" && $least > $guard} {
        lappend chosen $inst
      }
    }
    set pass_swaps {}
    foreach inst $chosen {
      set master [$db findMaster [regsub {_SL$} [[$inst getMaster] getName] {_L}]]
      if {$master ne "NULL"} {
        lappend pass_swaps [list $inst [$inst getMaster]]
        $inst swapMaster $master
      }
    }
    set setup_after [sta::worst_slack_cmd max]
    set hold_after [sta::worst_slack_cmd min]
    set slew_after [count_slew_over $::env(ECO_SLEW_LIMIT)]
    puts [format "power pass over %d ps: %d cells swapped, worst setup %.1f to %.1f ps, worst hold %.1f to %.1f ps, pins over %s ps of slew %d to %d" \
      $guard [llength $pass_swaps] [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] \
      [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}] $::env(ECO_SLEW_LIMIT) $slew_before $slew_after]
    if {$setup_after < $setup_before - 1e-12 || $hold_after < $hold_before - 1e-12 || $slew_after > $slew_before} {
      foreach swap $pass_swaps {
        lassign $swap inst master
        $inst swapMaster $master
      }
      puts "power passes end: the pass over $guard ps cost slack or slew and is undone"
      break
    }
    incr swapped [llength $pass_swaps]
  }
  puts "power passes: $swapped cells from SLVT to LVT"
  return $swapped
}
swap_for_power $::env(ECO_POWER_GUARDS)
report_checks -path_delay min -scenes fast -digits 1 -format full_clock_expanded
report_stage

# change list
# Only master swaps within a footprint are planned, so every wire stays.
set changes {}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "eco plan added instance $name; only swaps can be applied without routing"
  }
  set before [dict get $masters_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    lappend changes [list swap_master $name $before $after]
  }
}
if {$instances != [dict size $masters_before]} {
  error "eco plan removed instances: [dict size $masters_before] before, $instances after"
}
set list_file [open build/flow/eco_changes.tcl w]
puts $list_file "# master swaps planned by flow/eco_plan.tcl on extracted parasitics"
foreach change $changes {
  puts $list_file $change
}
close $list_file
puts "eco plan: [llength $changes] master swaps written to build/flow/eco_changes.tcl"
