source flow/load.tcl
load_stage build/flow/detail_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  return $count
}

# unit gates
# The gate wrapper names a small RVT cell. Each unit gate leads a large
# branch, so it takes a stronger cell in the clock tree's flavour.
set flavour $::env(CTS_FLAVOUR)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$flavour]
  }
}

# register gates
# A register gate with few registers drives them directly, sized to its load,
# which saves the two buffer levels that a tree of its own would add.
set direct_limit $::env(CTS_DIRECT_SINKS)
set direct_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  set net [[$inst findITerm GCLK] getNet]
  set sinks [clock_sinks $net]
  if {$sinks > $direct_limit} continue
  if {$sinks > 32} {
    set size ICGx5_ASAP7_75t_$flavour
  } elseif {$sinks > 16} {
    set size ICGx3_ASAP7_75t_$flavour
  } else {
    set size ICGx2_ASAP7_75t_$flavour
  }
  $inst swapMaster [$db findMaster $size]
  lappend direct_nets [$net getName]
}
puts "register gates without a tree: [llength $direct_nets]"

# tree nets
# Every clock net gets a tree, except the nets of the register gates above.
set tree_nets {clk pclk}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[$net getName] ni $direct_nets} {
    lappend tree_nets [$net getName]
  }
}

# The platform's clock wire estimate is M1-like. The trunk and branches run
# on M5 and above.
set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)

clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  {*}$::env(CTS_EXTRA_ARGS)
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# branch balancing
# A tree built net by net leaves the branches with fewer gates early. The
# early registers and macros of each clock net get a delay buffer of their
# own, sized to their number, and the pass repeats until every sink is within
# the window below the latest arrival of the built tree, all at SS.
proc rise_arrival {pin} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\mslow\M.* clk \^ \(clock prop} [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc clock_sinks_by_net {} {
  set block [ord::get_db_block]
  set groups {}
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach pin $pins {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net [list $pin $arrival]
  }
  return $groups
}

set window $::env(CTS_BALANCE_WINDOW)
set inserted 0
sta::worst_slack_cmd max
set latest 0
dict for {net sinks} [clock_sinks_by_net] {
  foreach sink $sinks {
    set latest [expr {max($latest, [lindex $sink 1])}]
  }
}
for {set pass 1} {$window > 0 && $pass <= 10} {incr pass} {
  sta::worst_slack_cmd max
  set groups [clock_sinks_by_net]
  set moved 0
  dict for {net sinks} $groups {
    set early {}
    foreach sink $sinks {
      if {[lindex $sink 1] < $latest - $window} {
        lappend early [lindex $sink 0]
      }
    }
    if {![llength $early]} continue
    if {[llength $early] <= 4} {
      set delay_buffer BUFx2_ASAP7_75t_L
    } elseif {[llength $early] <= 12} {
      set delay_buffer BUFx4_ASAP7_75t_L
    } else {
      set delay_buffer BUFx8_ASAP7_75t_L
    }
    insert_buffer -net [get_nets $net] -load_pins $early -buffer_cell $delay_buffer \
      -buffer_name clock_delay -net_name clock_delay
    incr moved
  }
  puts [format "balance pass %d: %d nets delayed towards %.1f ps" $pass $moved $latest]
  if {!$moved} break
  incr inserted $moved
  estimate_parasitics -placement
}
puts "clock delay buffers: $inserted"
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -clocks {clk pclk} -scenes $corner -digits 1
}
report_clock_skew -setup -digits 1
report_stage
save_stage cts
