# The port budgets count from the mean clock arrival, which exists only once
# the tree is built.
set ::clock_tree_built 1
source flow/load.tcl
load_stage build/flow/cts.odb 1
estimate_parasitics -placement
read_port_constraints

# test-enable fanout
# The gate copies join the scan_en tree's nets, whose buffers were sized on
# placement estimates: routed, nets of over 100 enables read 0.81 ns at SS.
# Every net of the tree is split into compact groups of a few dozen enables,
# each behind a buffer of its own, before repair_design sizes the levels above.
set block [ord::get_db_block]
set tree_nets {}
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
set span [expr {round($::env(SCAN_EN_SPAN) * [$block getDbUnitsPerMicron])}]
set inserted 0
foreach net $tree_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend loads [list [$box xCenter] [$box yCenter] $iterm]
  }
  if {[llength $loads] <= $::env(SCAN_EN_FANOUT)} continue
  set groups [split_by_location $loads $::env(SCAN_EN_FANOUT) $span]
  if {[llength $groups] < 2} continue
  foreach group $groups {
    set pins {}
    set x 0
    set y 0
    foreach item $group {
      set iterm [lindex $item 2]
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {$x / double([llength $group]) / $dbu}] [expr {$y / double([llength $group]) / $dbu}]]
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -buffer_cell $::env(SCAN_EN_BUFFER) -location $location \
      -buffer_name scan_en_split -net_name scan_en_split_net
    incr inserted
  }
}
puts "test-enable buffers inserted: $inserted on [llength $tree_nets] nets"

# The gate copies take the original gate's test enable net, so scan_en's
# case analysis is lifted again, as in the repair stage, while repair_design
# builds those nets into the scan_en tree.
unset_case_analysis [get_ports scan_en]
repair_design_with_margins
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# Hold is repaired at both corners, with the margin that the fakeram inputs
# need, ahead of the final setup pass, which keeps the hold buffers. A last
# hold pass that may not cost setup mends what that pass took back.
repair_hold $::env(HOLD_SLACK_MARGIN)
repair_setup_keeping_hold
repair_hold $::env(HOLD_SLACK_MARGIN) keep_setup

# The timing passes resize and buffer after the design repair, and their
# moves leave some nets over the slew margin again: the design repair, a
# setup pass that keeps the hold buffers and a hold pass that may not cost
# setup run once more.
repair_design_after_timing
repair_setup_keeping_hold
repair_hold $::env(HOLD_SLACK_MARGIN) keep_setup
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage
report_stage_margins $::env(HOLD_SLACK_MARGIN)
save_stage cts_repair
