source flow/load.tcl
load_stage build/flow/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 8

# clock of each scan flop
# The clock pin is traced back through the clock gates to its port.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

set flops {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] has no clock from clk or pclk"
  }
  dict lappend flops $clock $inst
}

# order by clock branch and location
# Flops that share a clock net arrive together after the tree, so each
# branch's flops are linked in a row and the shift paths between them need
# no hold buffers. Within a branch, and between the branches' centres, the
# order runs in bands 5.4 um high, west to east and back again, so that each
# link stays short.
set band [expr {round(5.4 * $dbu)}]
proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key [lindex $item 2]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc branch_order {instances band} {
  set branches {}
  foreach inst $instances {
    dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {net members} $branches {
    set x 0
    set y 0
    set located {}
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend located [list $inst_x $inst_y $inst]
    }
    set count [llength $members]
    lappend centres [list [expr {$x / $count}] [expr {$y / $count}] [serpentine $located $band]]
  }
  return [concat {*}[serpentine $centres [expr {4 * $band}]]]
}

# chain tails
# Each chain ends on a flop that its clock's reset clears, so that the scan
# output is known after reset in functional mode. Such a flop runs on the
# ungated clock, and its D input is the reset itself or a gate in which the
# reset is a single AND term. The search follows the reset's net through
# buffers. A chain without such a flop of its own takes the nearest unused one
# of another chain. A synchronizer's first stage never ends a chain, since the
# crossings check fails it.
proc reset_nets {name} {
  set root [[ord::get_db_block] findNet $name]
  if {$root eq "NULL"} {
    error "no reset net $name"
  }
  set found [dict create [$root getName] 1]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $found [$output getName]]} {
        dict set found [$output getName] 1
        lappend queue $output
      }
    }
  }
  return $found
}

proc cleared_by_reset {inst clock resets} {
  if {[[[$inst findITerm CLK] getNet] getName] ne $clock} {
    return 0
  }
  if {[string match *first_stage* [$inst getName]]} {
    return 0
  }
  set data [[$inst findITerm D] getNet]
  if {[dict exists $resets [$data getName]]} {
    return 1
  }
  set driver ""
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(AND|OA)} [[$driver getMaster] getName]]} {
    return 0
  }
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![dict exists $resets [[$iterm getNet] getName]]} continue
    set group [string index [[$iterm getMTerm] getName] 0]
    set members 0
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [string index [[$other getMTerm] getName] 0] eq $group} {
        incr members
      }
    }
    if {$members == 1} {
      return 1
    }
  }
  return 0
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# chains of one clock, each ending on a flop that the reset clears
# The qualifying flops are taken out first, the rest is cut into equal
# chains, and each chain takes the nearest qualifying flop as its tail. Any
# left over join the shortest chains just ahead of their tails.
proc build_chains {ordered count clock resets} {
  set tails {}
  set rest {}
  foreach inst $ordered {
    if {[cleared_by_reset $inst $clock $resets]} {
      lappend tails $inst
    } else {
      lappend rest $inst
    }
  }
  if {[llength $tails] < $count} {
    error "$clock has [llength $tails] flops cleared by its reset for $count chains"
  }
  set chains {}
  set total [llength $rest]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $rest $first $last]
    set nearest ""
    foreach inst $tails {
      if {$nearest eq "" || [distance $inst [lindex $members end]] < [distance $nearest [lindex $members end]]} {
        set nearest $inst
      }
    }
    set tails [lsearch -all -inline -not -exact $tails $nearest]
    lappend chains [concat $members [list $nearest]]
  }
  foreach inst $tails {
    set shortest [lindex [lsort -integer [lmap chain $chains {llength $chain}]] 0]
    set best ""
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lindex $chains $chain]
      if {[llength $members] != $shortest} continue
      if {$best eq "" || [distance $inst [lindex $members end-1]] < [distance $inst [lindex [lindex $chains $best] end-1]]} {
        set best $chain
      }
    }
    set members [lindex $chains $best]
    lset chains $best [linsert $members end-1 $inst]
  }
  return $chains
}

set chains {}
set core_flops [branch_order [dict get $flops clk] $band]
set chain 0
foreach members [build_chains $core_flops $core_chains clk [reset_nets core_rst_n]] {
  lappend chains $chain clk $members
  puts "chain $chain ends on [[lindex $members end] getName]"
  incr chain
}
set members [lindex [build_chains [branch_order [dict get $flops pclk] $band] 1 pclk [reset_nets presetn]] 0]
lappend chains $core_chains pclk $members
puts "chain $core_chains ends on [[lindex $members end] getName]"

# links
# Each scan input takes the previous flop's output, so the chain inverts at
# every flop. Synthesis left each scan output on a buffer from a constant,
# and that buffer now takes the chain's last flop.
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

proc port_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

set table [open build/flow/scan_chains.tsv w]
puts $table "chain\tclock\tposition\tinstance"
foreach {chain clock members} $chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [output_net $inst]
    puts $table "$chain\t$clock\t$position\t[$inst getName]"
    incr position
  }

  set buffer [port_driver [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [[$buffer getMaster] getName], not a buffer"
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  puts [format "chain %d on %s: %d flops" $chain $clock [llength $members]]
}
close $table
remove_unloaded_ties
global_connect

estimate_parasitics -placement
report_stage
save_stage scan_stitch
write_verilog build/flow/scan_stitch.v
