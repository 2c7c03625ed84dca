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

# Each chain ends on a flop with a synchronous reset, so that the scan
# output is known after reset in functional mode, and never on a
# synchronizer's first stage, which the crossings check fails. The flop that
# qualifies nearest the tail moves to the end.
proc end_on_reset_flop {chain} {
  for {set position [expr {[llength $chain] - 1}]} {$position >= 0} {incr position -1} {
    set name [[lindex $chain $position] getName]
    if {[string match *_SDFF* $name] && ![string match *first_stage* $name]} break
  }
  if {$position < 0} {
    error "chain has no flop with a reset to end on"
  }
  set tail [lindex $chain $position]
  return [concat [lreplace $chain $position $position] [list $tail]]
}

set chains {}
set core_flops [branch_order [dict get $flops clk] $band]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains $chain clk [end_on_reset_flop [lrange $core_flops $first $last]]
}
lappend chains $core_chains pclk [end_on_reset_flop [branch_order [dict get $flops pclk] $band]]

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
