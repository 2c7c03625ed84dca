# Trunk budget: the designed clock trunk of flow/trunk.tcl timed from the
# project's layer RC (flow/route_rc.tcl) and the libraries, without a
# database (make trunk-budget; doc/physical_plan.rst, "Designed trunk").
#
# The script writes a netlist of the port buffer, the trunk's buffers and, at
# each tap, a model of the builder's part below it, with a SPEF whose wires
# are RC ladders on the planned layers and lengths, and reports each level's
# latest rising arrival with the SDC's port drive and late derates. It runs
# once a corner (CORNERS = slow, then fast).
#
# The builder's part is a model, not a plan: each tap drives
# BUDGET_LEAVES leaf buffers (BUFx16f) at a quarter of its region's
# half-perimeter, on M4/M5, and each leaf drives BUDGET_LEAF_LOADS unit-gate
# copies (ICGx4) at BUDGET_LEAF_REACH um. Below the unit-gate copies the
# budget adds release 1.4's routed levels from the physical plan.

source flow/trunk.tcl
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
set corner [lindex $::env(CORNERS) 0]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

set out $::env(BUDGET_DIR)
file mkdir $out
lassign $::env(BUDGET_DIE) die_w die_h
lassign $::env(BUDGET_PORT) port_x port_y
set plan [trunk::plan $die_w $die_h $port_x $port_y $::env(CTS_TRUNK_LEVELS) $::env(CTS_TRUNK_CELLS)]
set nodes [dict get $plan nodes]
set nets [dict get $plan nets]

# layer RC, kohm and fF per um, as flow/route_rc.tcl sets them
set rc [dict create]
set file [open flow/route_rc.tcl r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[0-9]) -resistance ([0-9.e+-]+) -capacitance ([0-9.e+-]+)} $line -> layer r c]} {
    dict set rc $layer [list $r $c]
  }
}
close $file
foreach layer {M4 M5 M6 M7} {
  if {![dict exists $rc $layer]} {
    error "trunk_budget: no RC for $layer in flow/route_rc.tcl"
  }
}
# The tree stage estimates every clock wire on CTS_CLOCK_LAYER (M5) at its
# Steiner length; with BUDGET_TREE_STAGE = 1 the trunk's runs take that
# layer's RC, as the tree stage sees them.
if {[info exists ::env(BUDGET_TREE_STAGE)] && $::env(BUDGET_TREE_STAGE)} {
  foreach layer {M6 M7} {
    dict set rc $layer [dict get $rc $::env(CTS_CLOCK_LAYER)]
  }
  puts "trunk_budget: trunk runs on $::env(CTS_CLOCK_LAYER)'s RC (tree-stage estimate)"
}

# netlist
set leaves $::env(BUDGET_LEAVES)
set leaf_loads $::env(BUDGET_LEAF_LOADS)
set leaf_reach $::env(BUDGET_LEAF_REACH)
set port_cell $::env(CTS_ROOT_BUF)
set v [open $out/trunk_budget.v w]
puts $v "module trunk_budget (clk);\ninput clk;"
set wires [list clock_port_net]
dict for {name node} $nodes {
  lappend wires [dict get $node output_net]
}
set taps {}
dict for {name node} $nodes {
  if {[string match clock_tap_net_* [dict get $node output_net]]} {
    lappend taps $name
  }
}
foreach tap $taps {
  for {set k 0} {$k < $leaves} {incr k} {
    lappend wires "leaf_net_${tap}_$k"
  }
}
foreach wire [lsort -unique $wires] {
  puts $v "wire $wire;"
}
puts $v "$port_cell clock_port (.A(clk), .Y(clock_port_net));"
dict for {name node} $nodes {
  puts $v "[dict get $node cell] $name (.A([dict get $node input_net]), .Y([dict get $node output_net]));"
}
set leaf_cell [lindex $::env(CTS_BUF_LIST) end]
set gate_cell "ICGx4_ASAP7_75t_$::env(CTS_FLAVOUR)"
foreach tap $taps {
  for {set k 0} {$k < $leaves} {incr k} {
    puts $v "$leaf_cell leaf_${tap}_$k (.A([dict get $nodes $tap output_net]), .Y(leaf_net_${tap}_$k));"
    for {set j 0} {$j < $leaf_loads} {incr j} {
      puts $v "$gate_cell gate_${tap}_${k}_$j (.CLK(leaf_net_${tap}_$k));"
    }
  }
}
puts $v "endmodule"
close $v

# SPEF: every wire a ladder of sections of at most 2 um from its driver to
# each load in turn (a star of branches), with the planned runs' lengths
# for the trunk's nets
set s [open $out/trunk_budget.spef w]
puts $s "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"trunk_budget\"\n*DATE \"-\"\n*VENDOR \"-\"\n*PROGRAM \"scripts/trunk_budget.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
# branches: {load_pin length layer} from the driver pin
proc write_net {s net driver branches rc} {
  set caps {}
  set ress {}
  set node 0
  set total 0.0
  foreach branch $branches {
    lassign $branch load length layer
    lassign [dict get $rc $layer] r c
    set sections [expr {max(1, int(ceil($length / 2.0)))}]
    set seg [expr {$length / $sections}]
    set previous $driver
    for {set i 0} {$i < $sections} {incr i} {
      incr node
      set here "$net:$node"
      lappend ress [list $previous $here [expr {$r * $seg}]]
      lappend caps [list $here [expr {$c * $seg}]]
      set total [expr {$total + $c * $seg}]
      set previous $here
    }
    lappend ress [list $previous $load 0.0001]
  }
  puts $s "*D_NET $net [format %.4f $total]\n*CONN\n*I $driver O"
  foreach branch $branches {
    puts $s "*I [lindex $branch 0] I"
  }
  puts $s "*CAP"
  set i 0
  foreach cap $caps {
    puts $s "[incr i] [lindex $cap 0] [format %.5f [lindex $cap 1]]"
  }
  puts $s "*RES"
  set i 0
  foreach res $ress {
    puts $s "[incr i] [lindex $res 0] [lindex $res 1] [format %.6f [lindex $res 2]]"
  }
  puts $s "*END\n"
}

# a trunk net: the run from the driver's point to each load's point along
# the runs (the runs are straight or one L), on the runs' layers
proc run_branches {net_entry nodes driver_xy rc} {
  set branches {}
  set runs [dict get $net_entry runs]
  foreach load [dict get $net_entry loads] {
    set lx [dict get $nodes $load x]
    set ly [dict get $nodes $load y]
    lassign $driver_xy dx dy
    if {[llength $runs] == 1} {
      lassign [lindex $runs 0] layer
      lappend branches [list "$load:A" [expr {abs($lx - $dx) + abs($ly - $dy)}] $layer]
    } else {
      # the L: both legs, their lengths on their own layers, as one branch
      # on the layer of the longer leg with the summed resistance kept
      set l6 [expr {abs([lindex [lindex $runs 0] 3] - $dx)}]
      set l7 [expr {abs([lindex [lindex $runs 1] 4] - [lindex [lindex $runs 1] 2])}]
      lappend branches [list "$load:A" $l6 M6 $l7 M7]
    }
  }
  return $branches
}

dict for {net entry} $nets {
  set driver [dict get $entry driver]
  if {$driver eq "clock_port"} {
    set dxy [list $port_x $port_y]
  } else {
    set dxy [list [dict get $nodes $driver x] [dict get $nodes $driver y]]
  }
  set branches [run_branches $entry $nodes $dxy $rc]
  # an L branch is written as two ladders in series
  set flat {}
  foreach branch $branches {
    if {[llength $branch] == 5} {
      lassign $branch load l6 m6 l7 m7
      lappend flat [list $load $l6 $m6 $l7 $m7]
    } else {
      lappend flat $branch
    }
  }
  if {[llength [lindex $flat 0]] == 5} {
    lassign [lindex $flat 0] load l6 m6 l7 m7
    lassign [dict get $rc M6] r6 c6
    lassign [dict get $rc M7] r7 c7
    # one series ladder: M6 sections then M7 sections
    set caps {}
    set ress {}
    set node 0
    set total 0.0
    set previous "$driver:Y"
    foreach {length r c} [list $l6 $r6 $c6 $l7 $r7 $c7] {
      set sections [expr {max(1, int(ceil($length / 2.0)))}]
      set seg [expr {$length / $sections}]
      for {set i 0} {$i < $sections} {incr i} {
        incr node
        lappend ress [list $previous "$net:$node" [expr {$r * $seg}]]
        lappend caps [list "$net:$node" [expr {$c * $seg}]]
        set total [expr {$total + $c * $seg}]
        set previous "$net:$node"
      }
    }
    lappend ress [list $previous $load 0.0001]
    puts $s "*D_NET $net [format %.4f $total]\n*CONN\n*I $driver:Y O\n*I $load I\n*CAP"
    set i 0
    foreach cap $caps { puts $s "[incr i] [lindex $cap 0] [format %.5f [lindex $cap 1]]" }
    puts $s "*RES"
    set i 0
    foreach res $ress { puts $s "[incr i] [lindex $res 0] [lindex $res 1] [format %.6f [lindex $res 2]]" }
    puts $s "*END\n"
  } else {
    write_net $s $net "$driver:Y" $flat $rc
  }
}
# the builder's part, modelled on the average of M4 and M5
dict set rc M45 [list [expr {([lindex [dict get $rc M4] 0] + [lindex [dict get $rc M5] 0]) / 2}] \
  [expr {([lindex [dict get $rc M4] 1] + [lindex [dict get $rc M5] 1]) / 2}]]
set region_w [expr {$die_w / (2 ** (($::env(CTS_TRUNK_LEVELS) + 1) / 2))}]
set region_h [expr {$die_h / (2 ** ($::env(CTS_TRUNK_LEVELS) / 2))}]
set tap_reach [expr {($region_w + $region_h) / 4.0}]
foreach tap $taps {
  set branches {}
  for {set k 0} {$k < $leaves} {incr k} {
    lappend branches [list "leaf_${tap}_$k:A" $tap_reach M45]
    set gates {}
    for {set j 0} {$j < $leaf_loads} {incr j} {
      lappend gates [list "gate_${tap}_${k}_$j:CLK" $leaf_reach M45]
    }
    write_net $s "leaf_net_${tap}_$k" "leaf_${tap}_$k:Y" $gates $rc
  }
  write_net $s [dict get $nodes $tap output_net] "$tap:Y" $branches $rc
}
close $s

read_verilog $out/trunk_budget.v
link_design trunk_budget
create_clock -name clk -period 1250 [get_ports clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
read_spef $out/trunk_budget.spef

# latest rising arrival of clk at a pin, ps
proc rise_at {pin} {
  set latest ""
  set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set arrival [expr {[$path arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  return $latest
}
sta::worst_slack_cmd max

set report [open $out/trunk_budget_$corner.txt w]
puts $report "trunk budget, corner $corner: levels $::env(CTS_TRUNK_LEVELS), cells $::env(CTS_TRUNK_CELLS)[expr {[info exists ::env(BUDGET_TREE_STAGE)] && $::env(BUDGET_TREE_STAGE) ? ", trunk runs on $::env(CTS_CLOCK_LAYER)'s RC" : ""}]"
puts $report "builder model below each tap: $leaves leaves at [format %.1f $tap_reach] um, $leaf_loads gates each at $leaf_reach um"
puts $report [format "%-22s %-26s %8s %8s %8s %10s" node cell x y "in (ps)" "net (um)"]
set rows {}
lappend rows [list clock_port $port_cell $port_x $port_y [rise_at clock_port/A] [trunk::run_length [dict get $nets clock_port_net]]]
foreach name [lsort -dictionary [dict keys $nodes]] {
  set node [dict get $nodes $name]
  set length [expr {[dict exists $nets [dict get $node output_net]] ? [trunk::run_length [dict get $nets [dict get $node output_net]]] : $tap_reach * $leaves}]
  lappend rows [list $name [dict get $node cell] [dict get $node x] [dict get $node y] [rise_at $name/A] $length]
}
set leaf_in {}
set gate_in {}
foreach tap $taps {
  for {set k 0} {$k < $leaves} {incr k} {
    lappend leaf_in [rise_at leaf_${tap}_$k/A]
    for {set j 0} {$j < $leaf_loads} {incr j} {
      lappend gate_in [rise_at gate_${tap}_${k}_$j/CLK]
    }
  }
}
foreach row $rows {
  lassign $row name cell x y in length
  if {$in eq ""} {
    error "trunk_budget: no arrival at $name"
  }
  puts $report [format "%-22s %-26s %8.2f %8.2f %8.1f %10.1f" $name $cell $x $y $in $length]
}
foreach {what values} [list "leaf buffer inputs" $leaf_in "unit-gate copy clock pins" $gate_in] {
  if {[llength $values] == 0 || [lsearch $values ""] >= 0} {
    error "trunk_budget: missing arrivals at the $what"
  }
  set values [lsort -real $values]
  puts $report [format "%-28s %8.1f to %8.1f ps" $what [lindex $values 0] [lindex $values end]]
}
close $report
puts [exec cat $out/trunk_budget_$corner.txt]
