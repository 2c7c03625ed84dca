set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/detail_route.odb

set block [ord::get_db_block]

# Extraction annotates one corner, so its SPEF is read back into each.
define_process_corner -ext_model_index 0 X
proc extract_routed {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef build/flow/eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner build/flow/eco.spef
  }
}
extract_routed
report_stage

# repair round
# Only when the extracted timing misses. Cells that kept their master are
# locked while the new and resized ones are legalized, and every net whose
# pins changed loses its wires for the router to connect again.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc masters {block} {
  set found {}
  foreach inst [$block getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
puts [format "routed slack before repair: setup %.1f ps, hold %.1f ps" [expr {$setup_slack * 1e12}] [expr {$hold_slack * 1e12}]]
if {$setup_slack < 0 || $hold_slack < 0} {
  set pins_before [net_pins $block]
  set masters_before [masters $block]
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental

  # A changed net keeps its old wires until the router runs, and the
  # resizer stops on a wire that misses the net's new pins (RSZ-0074). The
  # nets it changes are therefore estimated from placement, while the rest
  # keep their extracted parasitics.
  # With no setup repair after it, hold repair must not cost setup slack.
  est::set_parasitics_src placement
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  set_dont_use $delay_cells
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]}]
    if {!$changed} {
      set names {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $masters_before [$inst getName]] ||
            [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
          set changed 1
        }
      }
      if {[lsort $names] ne [dict get $pins_before $name]} {
        set changed 1
      }
    }
    if {$changed && [$net getWire] ne "NULL" && ![$net isSpecial]} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "nets whose wires were destroyed: $rerouted, nets without wires: $unrouted"

  filler_placement $::env(FILL_CELLS)
  # Congestion left around the new cells is for the router to clear.
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc build/flow/eco_drc.rpt -droute_end_iter 64 -verbose 1
  extract_routed
  report_stage
}

save_stage eco
