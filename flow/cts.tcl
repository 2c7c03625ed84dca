source flow/load.tcl
load_stage build/flow/detail_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# unit gates
# The gate wrapper names a small RVT cell. Each unit gate leads a large
# branch, so it takes a stronger cell in the clock tree's flavour.
set flavour $::env(CTS_FLAVOUR)
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx2_ASAP7_75t_R"} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_$flavour]
  }
}

proc sink_items {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set box [$iterm getBBox]
    lappend items [list [$box xCenter] [$box yCenter] $iterm]
  }
  return $items
}

# gate clones
# A gate whose net has more sinks than the limit is cloned, one clone for each
# compact group of its sinks, and every copy stands at the centre of its group.
# Each clone takes the gate's clock, enable and test enable, so it gates
# exactly as the original does.
proc clone_gate {inst limit span master} {
  set block [ord::get_db_block]
  set output [[$inst findITerm GCLK] getNet]
  set groups [split_by_location [sink_items $output] $limit [expr {round($span * [$block getDbUnitsPerMicron])}]]
  set copies [list $inst]
  set number 0
  foreach group $groups {
    if {$number == 0} {
      set gate $inst
      set net $output
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$number"]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone$number"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
      lappend copies $gate
    }
    set x 0
    set y 0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set count [llength $group]
    $gate swapMaster [[ord::get_db] findMaster [{*}$master $count]]
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    $gate setPlacementStatus PLACED
    incr number
  }
  return $copies
}

# register gates
# Each register gate drives its registers directly, at most the limit below
# to a copy within a small span, sized by load. The limits keep the routed
# clock-pin slew under 60 ps at TT.
proc register_gate_size {sinks} {
  set flavour $::env(CTS_FLAVOUR)
  if {$sinks > 12} {
    return ICGx5_ASAP7_75t_$flavour
  } elseif {$sinks > 6} {
    return ICGx3_ASAP7_75t_$flavour
  }
  return ICGx2_ASAP7_75t_$flavour
}

# With a tree below it, a unit-gate copy drives one or two tree buffers. Without
# one, it drives its register-gate copies, memory gates and registers over
# its span itself, and is sized by their number. The larger sizes are the
# DC cells, which no register gate uses, so the level stays recognisable.
proc unit_gate_size {sinks} {
  set flavour $::env(CTS_FLAVOUR)
  if {$::env(CTS_UNIT_TREE)} {
    return ICGx4_ASAP7_75t_$flavour
  } elseif {$sinks > 16} {
    return ICGx8DC_ASAP7_75t_$flavour
  } elseif {$sinks > 8} {
    return ICGx6p67DC_ASAP7_75t_$flavour
  }
  return ICGx4_ASAP7_75t_$flavour
}

set direct_limit $::env(CTS_DIRECT_SINKS)
set direct_nets {}
set register_gates 0
set copy_sets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_L"} continue
  set copies [clone_gate $inst $direct_limit $::env(CTS_DIRECT_SPAN) {register_gate_size}]
  lappend copy_sets $copies
  foreach gate $copies {
    lappend direct_nets [[[$gate findITerm GCLK] getNet] getName]
    incr register_gates
  }
}
puts "register gates after cloning: $register_gates"

# gates at the source
# With CTS_UNIT_SOURCE, each unit gate on clk that leads more than one sink
# stays single and stands beside the others at one point, where the port
# buffer's wire ends. Its own tree then reaches across its unit, so the
# shared trunk below the root and the unit tree become one tree per unit.
proc source_gates {} {
  set block [ord::get_db_block]
  set gates {}
  foreach iterm [[$block findNet clk] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "ICGx4_ASAP7_75t_$::env(CTS_FLAVOUR)"} continue
    if {[llength [sink_items [[$inst findITerm GCLK] getNet]]] > 1} {
      lappend gates $inst
    }
  }
  return $gates
}

set source_gates {}
if {$::env(CTS_UNIT_SOURCE)} {
  set source_gates [source_gates]
}

# unit gates
# A unit gate with many sinks is cloned in the same way. A copy drives its
# sinks directly unless the unit tree is asked for.
set unit_limit $::env(CTS_UNIT_SINKS)
set unit_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ICGx4_ASAP7_75t_$flavour"} continue
  if {[string match *_clone* [$inst getName]]} continue
  if {$inst in $source_gates} continue
  set copies [clone_gate $inst $unit_limit $::env(CTS_UNIT_SPAN) {unit_gate_size}]
  lappend copy_sets $copies
  foreach gate $copies {
    lappend unit_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
puts "unit gates after cloning: [llength $unit_nets]"
if {!$::env(CTS_UNIT_TREE)} {
  lappend direct_nets {*}$unit_nets
}

# copies' enables
# The copies of one gate share its enable net, which then spans all their
# groups: eight copies of one u_centroid_table gate hung on an OR2x2 over
# 82 by 16 um, and read 0.41 ns of slew at SS once routed, against 0.32 at
# global route. The enable's driver takes the strongest size of its own cell
# in its own threshold flavour that repair may use, up to a drive of
# GATE_ENABLE_MAX_SIZE, so that the span has a strong driver before any
# estimate is read and the enable logic before it is not loaded down. A
# buffer at each set of copies was tried first: with the repeaters that the
# wire-length limit adds, it cost the centroid table's gate enables 180 ps
# of setup at global route (runs/closing_1_3.rst, trial t8).
proc strongest_size {master} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9]+f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family size flavour]} {
    return $master
  }
  set best $master
  set best_size [string trimright $size f]
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      if {![regexp "^${family}x(\[0-9\]+f?)${flavour}\$" [$candidate getName] -> other]} continue
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern [$candidate getName]]} {
          set barred 1
        }
      }
      if {$barred || [llength [get_lib_cells -quiet [$candidate getName]]] == 0} continue
      set other_size [string trimright $other f]
      if {$other_size > $best_size && $other_size <= $::env(GATE_ENABLE_MAX_SIZE)} {
        set best $candidate
        set best_size $other_size
      }
    }
  }
  return $best
}

set sized_drivers 0
foreach copies $copy_sets {
  if {[llength $copies] < 2} continue
  set net [[[lindex $copies 0] findITerm ENA] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} continue
    set stronger [strongest_size $master]
    if {$stronger ne $master} {
      $driver swapMaster $stronger
      incr sized_drivers
    }
  }
}
puts "gate enable drivers sized: $sized_drivers"
detailed_placement

# port buffer
# The tree's root stands among the sinks, far from the west edge, and the
# port's own driver is weak. A strong buffer at the pin drives that wire.
proc insert_port_buffer {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set port_loads [get_pins -of_objects [get_nets clk] -filter "direction==input"]
  insert_buffer -net [get_nets clk] -load_pins $port_loads -buffer_cell $::env(CTS_ROOT_BUF) \
    -location [list [expr {[$port_box xCenter] / double($dbu)}] [expr {[$port_box yCenter] / double($dbu)}]] \
    -buffer_name clock_port -net_name clock_port_net
  detailed_placement
}

# designed trunk
# With CTS_TRUNK, the port buffer goes in first and stays where it is, and
# flow/trunk.tcl places the H-tree's buffers and hangs every sink of the port
# buffer on its nearest tap. The builder then builds below the taps only.
set tap_nets {}
if {$::env(CTS_TRUNK)} {
  source flow/trunk.tcl
  insert_port_buffer
  # insert_buffer numbers the names it is given; the trunk's scripts find
  # the port buffer and its net by the plain names
  set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  if {![string match clock_port* [$port_buffer getName]] || [llength [[[$block findBTerm clk] getNet] getITerms]] != 1} {
    error "trunk: the port's net does not drive the port buffer alone"
  }
  $port_buffer rename clock_port
  [[$port_buffer findITerm Y] getNet] rename clock_port_net
  $port_buffer setPlacementStatus FIRM
  $port_buffer setDoNotTouch 1
  set tap_nets [trunk::build]
  detailed_placement
  trunk::report_placement
}

# The source point is the mean of the gates' sinks. The port buffer drives
# the wire to a source buffer there, so that the wire's far end carries one
# input rather than every gate's clock pin. The source buffer drives the gates
# and a root buffer beside them, whose net takes clk's other sinks and the
# builder's tree.
proc insert_named_buffer {net loads location name} {
  set block [ord::get_db_block]
  insert_buffer -net [get_nets $net] -load_pins $loads -buffer_cell $::env(CTS_ROOT_BUF) \
    -location $location -buffer_name $name -net_name ${name}_net
  set buffer ""
  foreach iterm [[$block findNet $net] getITerms] {
    if {[string match ${name}* [[$iterm getInst] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  $buffer rename $name
  [[$buffer findITerm Y] getNet] rename ${name}_net
}

if {[llength $source_gates]} {
  insert_port_buffer
  set port_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
  $port_buffer rename clock_port
  [[$port_buffer findITerm Y] getNet] rename clock_port_net
  set x 0
  set y 0
  set count 0
  foreach gate $source_gates {
    foreach item [sink_items [[$gate findITerm GCLK] getNet]] {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
      incr count
    }
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set source_point [list $x $y]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set loads [get_pins -of_objects [get_nets clock_port_net] -filter "direction==input"]
  insert_named_buffer clock_port_net $loads $location clock_source
  set others {}
  foreach iterm [[$block findNet clock_source_net] getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getInst] in $source_gates} continue
    lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_named_buffer clock_source_net $others $location clock_root

  # The builder skips a net whose driver is one of its own buffers marked as
  # inserted by timing (CTS-0105), which left clock_root_net without a tree
  # in trial t2. The root buffer is marked as the netlist's own.
  [$block findInst clock_root] setSourceType NETLIST
  foreach gate $source_gates {
    $gate swapMaster [$db findMaster $::env(CTS_SOURCE_GATE)]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  puts [format "gates at the source: %d at (%.1f, %.1f) um, %d other sinks on clock_root_net" \
    [llength $source_gates] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $others]]
}

# tree nets
# Every clock net gets a tree, except the nets of the register gates above;
# with the designed trunk, clk's tree stands already down to its leaves, and
# with the gates at the source, the port buffer's net is a single wire.
if {$::env(CTS_TRUNK)} {
  set tree_nets {pclk}
} elseif {[llength $source_gates]} {
  set tree_nets {clock_root_net pclk}
} else {
  set tree_nets {clk pclk}
}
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

# The builder's options stand here rather than in the flow settings, so
# that a change to them reruns the flow from this stage only.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -clk_nets [join $tree_nets " "] -sink_clustering_enable -repair_clock_nets \
  -balance_levels

# The builder moves each tree's driver to its tree's root, which took the
# gates at the source as far as 65 um out and left the source buffer's net
# across the die (trial t1 of release 1.7). They go back to the source point,
# and each gate drives the wire to its tree's root.
if {[llength $source_gates]} {
  lassign $source_point x y
  set returned 0
  foreach inst [concat $source_gates [list [$block findInst clock_root]]] {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance > 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr returned
    }
  }
  detailed_placement
  puts "gates and root buffer returned to the source point: $returned"
}

# leaf buffers
# The builder leaves each leaf buffer at its H-tree branch point, which can
# stand far from the registers it drives (50 um from 14 u_control registers,
# 91.6 ps of clock-pin slew at TT). Each leaf moves to the centre of its
# sinks, with its dummy loads, so the long wire is driven from the stronger
# level above.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} {
      lappend dummies $load
      continue
    }
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set leaf 0
      break
    }
    lappend sinks $iterm
  }
  if {!$leaf || [llength $sinks] == 0} continue
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  set box [$inst getBBox]
  set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance > $::env(CTS_LEAF_MOVE) * $dbu} {
    $inst setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    foreach dummy $dummies {
      $dummy setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
    }
    incr moved
  }
}
puts "leaf buffers moved to their sinks: $moved"
detailed_placement

if {!$::env(CTS_TRUNK) && ![llength $source_gates]} {
  insert_port_buffer
}

# trunk rule
# Every sink's clock runs through the trunk from the port to the unit gates,
# which carried about 200 ps of the insertion. Its nets take double width and
# spacing, so their resistance halves and their coupling drops.
if {$::env(CTS_TRUNK_NDR)} {
  create_ndr -name clock_trunk \
    -width {M4 0.048 M5 0.048 M6 0.064 M7 0.064} \
    -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
  set trunk_nets {}
  set queue [list [[$block findBTerm clk] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    lappend trunk_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
  }
  puts "trunk rule on [llength $trunk_nets] nets"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# branch balancing
# Branches with fewer levels than the rest arrive early. The tree is walked
# from the port, and a delay chain goes in front of the highest cell whose
# whole subtree is early, or in front of a net's early registers where their
# siblings are not. The target is a high percentile of every sink's arrival
# at SS rather than the single latest, and each chain lifts its subtree's
# latest arrival to just under that target.
proc rise_arrival {pin {clocks clk|pclk}} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "\\mslow\\M.* ($clocks) \\^ \\(clock prop" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc driver_cell {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    return ""
  }
  return [get_cells -of_objects $driver]
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[regexp {/(CLK|A)$} [get_full_name $pin]]} {
      return $pin
    }
  }
  error "no clock input on [get_full_name $cell]"
}

proc clock_output {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
}

proc is_leaf {pin} {
  expr {![regexp {^(ICG|BUF|INV)} [get_property [get_cells -of_objects $pin] ref_name]]}
}

# latest arrival under every cell of the clock network
proc subtree_latest {} {
  set leaves {}
  set latest {}
  set pins [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  foreach pin $pins {
    if {[regexp {^ICG} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} continue
    dict set leaves [get_full_name $pin] $arrival
    set net [get_nets -of_objects $pin]
    while {[set cell [driver_cell $net]] ne ""} {
      set key [get_full_name $cell]
      if {![dict exists $latest $key] || [dict get $latest $key] < $arrival} {
        dict set latest $key $arrival
      }
      set net [get_nets -of_objects [clock_input $cell]]
    }
  }
  return [list $leaves $latest]
}

proc delay_chain {net pins stages} {
  if {[llength $pins] <= 4} {
    set last_cell BUFx2_ASAP7_75t_L
  } elseif {[llength $pins] <= 12} {
    set last_cell BUFx4_ASAP7_75t_L
  } else {
    set last_cell BUFx8_ASAP7_75t_L
  }
  insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $last_cell \
    -buffer_name clock_delay -net_name clock_delay_net
  for {set stage 1} {$stage < $stages} {incr stage} {
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"]
    insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name clock_delay -net_name clock_delay_net
  }
}

set window $::env(CTS_BALANCE_WINDOW)
set step $::env(CTS_DELAY_STEP)
set inserted 0

# matched delay for gates on the trunk
# A register gate that hangs on the trunk of clk skips the unit gate level
# and its tree, so its registers arrive early. Each such gate takes its own
# chain in front of its clock pin, as long as the mean arrival difference to
# the register gates behind unit gates. pclk's gates are left alone.
proc behind_unit_gate {pin} {
  set net [get_nets -of_objects $pin]
  while {[set cell [driver_cell $net]] ne ""} {
    if {[regexp {^ICG(x4|x6p67DC|x8DC)_} [get_property $cell ref_name]]} {
      return 1
    }
    set net [get_nets -of_objects [clock_input $cell]]
  }
  return 0
}

sta::worst_slack_cmd max
set behind {}
set on_trunk {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICG} $master] || [regexp {^ICG(x4|x6p67DC|x8DC)_} $master]} continue
  set pin [get_pins [$inst getName]/CLK]
  set arrival [rise_arrival $pin clk]
  if {$arrival eq ""} continue
  if {[behind_unit_gate $pin]} {
    lappend behind $arrival
  } else {
    lappend on_trunk [list $pin $arrival]
  }
}
if {[llength $behind]} {
  set behind_mean [expr {[tcl::mathop::+ {*}$behind] / [llength $behind]}]
  set matched 0
  foreach entry $on_trunk {
    lassign $entry pin arrival
    set stages [expr {int(round(($behind_mean - $arrival) / $step))}]
    if {$stages < 1} continue
    delay_chain [get_full_name [get_nets -of_objects $pin]] [list $pin] $stages
    incr matched $stages
  }
  puts [format "matched delay: %d register gates on the trunk, %d delay cells, target %.1f ps at their clock pins" \
    [llength $on_trunk] $matched $behind_mean]
  incr inserted $matched
  estimate_parasitics -placement
}
# The walk is repeated, up to CTS_BALANCE_PASSES times, with the target of
# the first pass. A chain in front of some of a net's registers unloads its
# driver, so the registers left on it arrive earlier than the walk planned
# for: in one trial, registers behind a register gate whose other loads took
# a chain read 256 ps against the 275 ps below which the walk pads.
if {$window > 0} {
  set target ""
  for {set pass 1} {$pass <= $::env(CTS_BALANCE_PASSES)} {incr pass} {
    sta::worst_slack_cmd max
    lassign [subtree_latest] leaves latest
    if {$target eq ""} {
      set arrivals [lsort -real [dict values $leaves]]
      set target [lindex $arrivals [expr {int([llength $arrivals] * $::env(CTS_BALANCE_PERCENTILE) / 100.0)}]]
    }
    puts [format "balance pass %d: target %.1f ps, window %d ps" $pass $target $window]

    # chains are planned on the whole walk, then inserted
    set plans {}
    set queue [list [get_nets clk]]
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      set early {}
      set early_latest 0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set name [get_full_name $pin]
        if {[is_leaf $pin]} {
          if {[dict exists $leaves $name] && [dict get $leaves $name] < $target - $window} {
            lappend early $pin
            set early_latest [expr {max($early_latest, [dict get $leaves $name])}]
          }
          continue
        }
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {![dict exists $latest $cell]} continue
        set deficit [expr {$target - [dict get $latest $cell]}]
        # no chain goes on the designed trunk's nets: the walk goes on below
        if {[string match clock_trunk_* $cell] || $cell eq "clock_port"} {
          lappend queue [clock_output [get_cells -of_objects $pin]]
        } elseif {$deficit > $window} {
          lappend plans [list [get_full_name $net] [list $pin] [expr {int($deficit / $step)}]]
        } else {
          lappend queue [clock_output [get_cells -of_objects $pin]]
        }
      }
      if {[llength $early]} {
        lappend plans [list [get_full_name $net] $early [expr {int(($target - $early_latest) / $step)}]]
      }
    }
    set pass_cells 0
    foreach plan $plans {
      lassign $plan net pins stages
      if {$stages < 1} continue
      delay_chain $net $pins $stages
      incr pass_cells $stages
    }
    puts "balance pass $pass: $pass_cells delay cells"
    incr inserted $pass_cells
    estimate_parasitics -placement
    if {$pass_cells == 0} break
  }
}
puts "clock delay buffers: $inserted"
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -clocks {clk pclk} -scenes $corner -digits 1
}
report_clock_skew -setup -digits 1
source scripts/clock_levels.tcl
report_clock_levels slow
report_stage
save_stage cts
