source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc read_table {file_name} {
  if {![file exists $file_name]} {
    stop "no table $file_name"
  }
  set file [open $file_name]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# repair repeaters
# A buffer or inverter that the resizer placed on a long or heavily loaded
# net, found by the names that repair_design and the rebuffering moves give.
# Hold buffers, clock buffers and synthesis cells keep other names.
set repeater_names {^(load_slew|wire|max_length|max_cap|fanout|split|rebuffer)[0-9]+$}

proc is_repeater {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  regexp $::repeater_names [lindex [split [$inst getName] /] end]
}

proc net_kind {net} {
  if {[dict exists $::net_kinds $net]} {
    return [dict get $::net_kinds $net]
  }
  set kind other
  if {[$net getSigType] eq "CLOCK"} {
    set kind clock
  } else {
    foreach iterm [$net getITerms] {
      if {[is_repeater [$iterm getInst]]} {
        set kind repeated
        break
      }
    }
  }
  dict set ::net_kinds $net $kind
  return $kind
}

proc db_net {pin} {
  if {[$pin is_top_level_port]} {
    return [[[ord::get_db_block] findBTerm [get_full_name $pin]] getNet]
  }
  return [[sta::sta_to_db_pin $pin] getNet]
}

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    stop "no pin or port $name"
  }
  return $found
}

proc instance_of {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

# routed wire length by layer, vias left out
proc wire_layers {net} {
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / $unit}]
      dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) + $length}]
    }
  }
  return $lengths
}

# latest arrival of a clock edge at a register's clock pin, in ps
proc launch_arrival {pin clock edge} {
  set latest ""
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> path_clock path_edge]} continue
      if {$path_clock ne $clock || $path_edge ne $edge} continue
      set arrival [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# one path's parts, in ps: launch and capture clock arrival, cell delay,
# wire delay by net kind, and the rest of the required time
proc path_parts {end endpoint source out} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set launch [get_property $first arrival]
  set skip 1
  # Ports and other paths with no launching clock pin start at their first
  # point, input delay included.
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) .*\mcrpr_pin (\S+)} [$first tag] -> clock edge clock_pin]
      && $clock_pin ne "null"} {
    set clock_pin [string map {\\ ""} $clock_pin]
    set launch [launch_arrival [get_pins $clock_pin] $clock $edge]
    if {$launch eq ""} {
      stop "no $clock arrival at $clock_pin, the launch of the path to $endpoint"
    }
    set skip 0
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set arrival [expr {[$end data_arrival_time] * 1e12}]
  set parts [dict create cell 0.0 cell_repeated 0.0 wire_repeated 0.0 wire_clock 0.0 wire_other 0.0]
  set previous_name ""
  set previous_time $launch
  set loads {}
  set driver ""
  set driver_delay 0.0
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set time [get_property $point arrival]
    set delay [expr {$time - $previous_time}]
    if {$index == 0 && $skip} {
      set delay 0.0
    } elseif {$index == 0 || [instance_of $name] eq [instance_of $previous_name]} {
      dict set parts cell [expr {[dict get $parts cell] + $delay}]
      set driver $name
      set driver_delay $delay
      set net [db_net $pin]
      if {$net ne "NULL" && [net_kind $net] eq "repeated"} {
        dict set parts cell_repeated [expr {[dict get $parts cell_repeated] + $delay}]
      }
    } else {
      set net [db_net $pin]
      if {$net eq "NULL"} {
        stop "no net at $name on the path to $endpoint"
      }
      set kind [net_kind $net]
      dict set parts wire_$kind [expr {[dict get $parts wire_$kind] + $delay}]
      dict set ::path_nets [$net getName] 1
      lappend loads $name
      puts $out [format "stage\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f" $endpoint $source [$net getName] $kind \
        $driver $name $driver_delay $delay]
      set driver ""
      set driver_delay 0.0
    }
    set previous_name $name
    set previous_time $time
    incr index
  }
  set data [expr {$arrival - $launch}]
  set sum [expr {[dict get $parts cell] + [dict get $parts wire_repeated] + [dict get $parts wire_clock] \
    + [dict get $parts wire_other]}]
  if {abs($sum - $data) > 0.01} {
    stop [format "path to %s: parts sum to %.3f ps of %.3f ps of data delay" $endpoint $sum $data]
  }
  set start [get_full_name [get_property $end startpoint]]
  puts $out [format "path\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f" $endpoint $source $start \
    [get_property $end slack] $launch $capture [dict get $parts cell] [dict get $parts cell_repeated] \
    [dict get $parts wire_repeated] [dict get $parts wire_clock] [dict get $parts wire_other] \
    [expr {$required - $capture}]]
  return $loads
}

set step $::env(DRIFT_STEP)

# one session, one corner: setup slack of every endpoint, and the parts of
# the paths near the limit
if {$step eq "endpoints"} {
  if {[llength $::env(CORNERS)] != 1} {
    stop "one corner a session, not '$::env(CORNERS)'"
  }
  set database $::env(DRIFT_ODB)
  if {![file exists $database]} {
    stop "no database $database"
  }
  set parasitics $::env(DRIFT_PARASITICS)
  if {$parasitics ne "global_route" && ![file exists $parasitics]} {
    stop "no parasitics file $parasitics"
  }

  set ::clock_tree_built 1
  load_stage $database
  set block [ord::get_db_block]
  set routed 0
  set guides 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
    }
    if {[llength [$net getGuides]]} {
      set guides 1
    }
    if {$routed && $guides} break
  }
  if {$parasitics eq "global_route"} {
    if {$routed || !$guides} {
      stop "$database has no global routes to estimate from (routed $routed)"
    }
    source flow/route_rc.tcl
    estimate_parasitics -global_routing
  } else {
    if {!$routed} {
      stop "$database is not routed, so $parasitics does not belong to it"
    }
    read_spef $parasitics
  }
  read_port_constraints
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "unread parasitic annotation report: $annotation"
  }
  puts "parasitics: $parasitics, $unannotated unannotated drivers"

  # repeaters by name
  set ::net_kinds [dict create]
  set prefixes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    regexp {^[A-Za-z_]*} [lindex [split [$inst getName] /] end] prefix
    dict incr prefixes "$prefix [expr {[is_repeater $inst] ? "repeater" : "-"}]"
  }
  set counts {}
  dict for {prefix count} $prefixes {
    if {$count >= 20} {
      lappend counts "$prefix $count"
    }
  }
  puts "buffers and inverters by name (20 or more): [join $counts {, }]"

  # slack of every endpoint
  set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max 1e9]
  if {![llength $ends]} {
    stop "no setup endpoint in $database"
  }
  set output $::env(DRIFT_OUT)
  set file [open $output.slack w]
  set worst 1e9
  foreach end $ends {
    set slack [get_property $end slack]
    puts $file [format "%s\t%.3f\t%s" [get_full_name [$end pin]] $slack [get_full_name [get_property $end startpoint]]]
    set worst [expr {min($worst, $slack)}]
  }
  close $file
  puts [format "%s at %s on %s: %d endpoints, worst setup %.2f ps" [file tail $database] $::env(CORNERS) \
    $parasitics [llength $ends] $worst]

  # the worst path of each endpoint near the limit; with the other read's
  # tables, also that read's worst path through the same pins, where it differs
  set window $::env(DRIFT_DETAIL)
  set pairs [dict create]
  set pair_loads [dict create]
  set pair_slack [dict create]
  if {$::env(DRIFT_PAIRS) ne ""} {
    foreach line [read_table $::env(DRIFT_PAIRS).paths] {
      set fields [split $line \t]
      if {[lindex $fields 0] eq "path" && [lindex $fields 2] eq "worst"} {
        dict set pairs [lindex $fields 1] [lindex $fields 3]
        dict set pair_slack [lindex $fields 1] [lindex $fields 4]
      } elseif {[lindex $fields 0] eq "stage" && [lindex $fields 2] eq "worst"} {
        dict lappend pair_loads [lindex $fields 1] [lindex $fields 6]
      }
    }
    if {![dict size $pairs]} {
      stop "no path in $::env(DRIFT_PAIRS).paths"
    }
  }
  set file [open $output.paths w]
  set ::path_nets [dict create]
  set detailed 0
  set paired 0
  set others {}
  foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    set start [get_full_name [get_property $end startpoint]]
    if {[get_property $end slack] >= $window && ![dict exists $pairs $endpoint]} continue
    set loads [path_parts $end $endpoint worst $file]
    incr detailed
    if {![dict exists $pairs $endpoint]} continue
    if {[get_property $end slack] >= $::env(DRIFT_WINDOW) && [dict get $pair_slack $endpoint] >= $::env(DRIFT_WINDOW)} continue
    set other_loads [expr {[dict exists $pair_loads $endpoint] ? [dict get $pair_loads $endpoint] : {}}]
    if {[dict get $pairs $endpoint] ne $start || $other_loads ne $loads} {
      lappend others $endpoint [dict get $pairs $endpoint] $other_loads
    }
  }

  # A search frees the path ends of the one before it, so the paired paths
  # are read only after the worst paths are written.
  foreach {endpoint other other_loads} $others {
    set through {}
    foreach load $other_loads {
      if {$load ne $endpoint} {
        lappend through -through [pin_or_port $load]
      }
    }
    set found [find_timing_paths -path_delay max -from [pin_or_port $other] {*}$through -to [pin_or_port $endpoint] \
      -group_path_count 1 -endpoint_path_count 1 -slack_max 1e9]
    if {![llength $found]} {
      stop "no path from $other to $endpoint through the other read's pins"
    }
    path_parts [lindex $found 0] $endpoint paired $file
    incr paired
  }

  # routed layers of the nets on those paths
  if {$routed} {
    foreach name [dict keys $::path_nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        stop "no net $name in $database"
      }
      set lengths [wire_layers $net]
      set driver ""
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]"
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver "port [$bterm getName]"
        } else {
          incr loads
        }
      }
      puts $file [format "net\t%s\t%s\t%d\t%s" $name $driver $loads \
        [join [lmap layer [lsort [dict keys $lengths]] {format "%s %.1f" $layer [dict get $lengths $layer]}] ", "]]
    }
  }
  close $file
  puts [format "paths: %d endpoints under %s ps or paired, %d paired paths" $detailed $window $paired]
  exit
}

# two sessions' tables: drift of setup slack from the estimate to the routed
# block, routed minus estimate, so negative means the routed block is worse
if {$step ne "compare"} {
  stop "unknown step '$step'"
}
set window $::env(DRIFT_WINDOW)
set detail $::env(DRIFT_DETAIL)

foreach side {estimate routed} {
  set stem $::env(DRIFT_[string toupper $side])
  set slack($side) [dict create]
  set start($side) [dict create]
  foreach line [read_table $stem.slack] {
    if {![regexp {^(\S+)\t(-?[0-9.]+)\t(\S+)$} $line -> pin value from]} {
      stop "unread endpoint line: $line"
    }
    dict set slack($side) $pin $value
    dict set start($side) $pin $from
  }
  if {![dict size $slack($side)]} {
    stop "no endpoint in the $side table"
  }
  set parts($side) [dict create]
  set stages($side) [dict create]
  set nets($side) [dict create]
  foreach line [read_table $stem.paths] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      path {
        if {[llength $fields] != 13} {
          stop "unread path line: $line"
        }
        lassign $fields - pin source from value launch capture cell cell_repeated wire_repeated wire_clock wire_other rest
        dict set parts($side) $pin,$source [list $from $value $launch $capture $cell $cell_repeated \
          $wire_repeated $wire_clock $wire_other $rest]
      }
      stage {
        if {[llength $fields] != 9} {
          stop "unread stage line: $line"
        }
        lassign $fields - pin source net kind driver load driver_delay wire_delay
        dict lappend stages($side) $pin,$source [list $load $net $kind $driver $driver_delay $wire_delay]
      }
      net {
        if {[llength $fields] != 5} {
          stop "unread net line: $line"
        }
        lassign $fields - net driver loads layers
        dict set nets($side) $net [list $driver $loads $layers]
      }
      default {
        stop "unread line: $line"
      }
    }
  }
  if {![dict size $parts($side)]} {
    stop "no path in the $side table"
  }
}
if {![dict size $nets(routed)]} {
  stop "no routed net lengths in the routed table"
}

proc percentile {sorted fraction} {
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}

# distribution of a loss: the values sorted worst first, so p99 is the value
# that 99% of endpoints do better than
proc spread {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set median [lindex $sorted [expr {$count / 2}]]
  return [list $mean $median [percentile $sorted 0.10] [percentile $sorted 0.01] [percentile $sorted 0.001] \
    [lindex $sorted 0] $count]
}

# endpoints near the limit on either read
set drifts {}
set missing 0
set changed 0
dict for {pin routed} $slack(routed) {
  if {![dict exists $slack(estimate) $pin]} {
    incr missing
    continue
  }
  set estimate [dict get $slack(estimate) $pin]
  if {$routed >= $window && $estimate >= $window} continue
  lappend drifts [list [expr {$routed - $estimate}] $pin $estimate $routed]
  if {[dict get $start(routed) $pin] ne [dict get $start(estimate) $pin]} {
    incr changed
  }
}
puts [format "endpoints: %d estimate, %d routed, %d routed only; %d under %s ps on either read, %d with another worst startpoint routed" \
  [dict size $slack(estimate)] [dict size $slack(routed)] $missing [llength $drifts] $window $changed]
if {![llength $drifts]} {
  stop "no endpoint under $window ps on either read"
}

# parts on one path: the estimate's worst path of each endpoint, read routed
# through the same pins where the routed worst path is another
set names {total launch capture cell cell_repeated wire_repeated wire_clock wire_other rest}
set rows {}
foreach item $drifts {
  lassign $item - pin
  if {![dict exists $parts(estimate) $pin,worst]} {
    stop "no estimate path to $pin: raise DRIFT_DETAIL over $detail ps"
  }
  set before [dict get $parts(estimate) $pin,worst]
  set source worst
  if {[dict exists $parts(routed) $pin,paired]} {
    set source paired
  }
  if {![dict exists $parts(routed) $pin,$source]} {
    stop "no routed $source path to $pin"
  }
  set after [dict get $parts(routed) $pin,$source]
  lassign $before - slack_before launch_before capture_before
  lassign $after - slack_after launch_after capture_after
  set row [list $pin $source [expr {$slack_after - $slack_before}] \
    [expr {$launch_before - $launch_after}] [expr {$capture_after - $capture_before}]]
  foreach index {4 5 6 7 8} {
    lappend row [expr {[lindex $before $index] - [lindex $after $index]}]
  }
  lappend row [expr {[lindex $after 9] - [lindex $before 9]}]
  lappend rows $row
}

puts ""
puts "drift of setup slack, routed minus estimate (ps), per endpoint's worst path"
set layout "%-34s %8s %8s %8s %8s %8s %8s %7s"
puts [format $layout figure mean median p90 p99 p99.9 worst count]
set spread [spread [lmap item $drifts {lindex $item 0}]]
puts [format "%-34s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %7d" "endpoint slack" {*}$spread]
set labels {
  "same path, total" "launch clock arrival" "capture clock arrival" "cell delay" "  of it, cells driving repeated nets"
  "wire, repeated long nets" "wire, clock nets" "wire, other nets" "setup time and CRPR"
}
foreach label $labels index {2 3 4 5 6 7 8 9 10} {
  set values [lmap row $rows {lindex $row $index}]
  puts [format "%-34s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %7d" $label {*}[spread $values]]
}
puts "parts as gains of slack: launch and every delay count with a minus sign, capture with a plus sign"
puts [format "paths read routed through the estimate's pins, where the routed worst path of the endpoint is another: %d of %d" \
  [llength [lsearch -all -index 1 $rows paired]] [llength $rows]]

# by startpoint: a launch whose fanout holds many endpoints near the limit
# moves them together, so the tail can rest on one cone
set by_start [dict create]
foreach item $drifts {
  dict lappend by_start [dict get $start(estimate) [lindex $item 1]] [lindex $item 0]
}
set cones {}
dict for {from values} $by_start {
  if {[llength $values] < 5} continue
  lappend cones [list $from [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values]]
}
puts ""
puts "startpoints with 5 or more endpoints under $window ps, worst mean drift first"
puts [format "%-34s %8s %8s %8s %8s %8s %8s %7s  %s" "" mean median p90 p99 p99.9 worst count startpoint]
foreach cone [lrange [lsort -real -index 1 $cones] 0 5] {
  set from [lindex $cone 0]
  puts [format "%-34s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %7d  %s" "" {*}[spread [dict get $by_start $from]] $from]
}
set worst_cone [lindex [lsort -real -index 1 $cones] 0 0]
set rest [lmap item $drifts {
  if {[dict get $start(estimate) [lindex $item 1]] eq $worst_cone} continue
  lindex $item 0
}]
if {[llength $rest]} {
  puts [format "%-34s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %7d" "all but that worst startpoint" {*}[spread $rest]]
}

# worst endpoints and their parts
puts ""
puts "worst drift, by endpoint"
set layout "%8.2f %8.2f %8.2f  %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f %7.2f  %s (%s)"
puts [format "%8s %8s %8s  %7s %7s %7s %7s %7s %7s %7s  %s" estimate routed drift launch capture cell wire_rep \
  wire_clk wire_oth rest endpoint]
foreach row [lrange [lsort -real -index 2 $rows] 0 14] {
  lassign $row pin source total launch capture cell - repeated clock other rest
  puts [format $layout [dict get $slack(estimate) $pin] [dict get $slack(routed) $pin] $total $launch $capture \
    $cell $repeated $clock $other $rest $pin $source]
}

# nets whose wire delay the estimate reads most optimistic, over the stages
# that both reads' same paths share
set nets_seen [dict create]
foreach row $rows {
  lassign $row pin source
  if {![dict exists $stages(routed) $pin,$source] || ![dict exists $stages(estimate) $pin,worst]} continue
  set estimated [dict create]
  foreach stage [dict get $stages(estimate) $pin,worst] {
    dict set estimated [lindex $stage 0] $stage
  }
  foreach stage [dict get $stages(routed) $pin,$source] {
    lassign $stage load net kind driver driver_after wire_after
    if {![dict exists $estimated $load]} continue
    lassign [dict get $estimated $load] - - - - driver_before wire_before
    set wire [expr {$wire_after - $wire_before}]
    set stage [expr {$driver_after + $wire_after - $driver_before - $wire_before}]
    if {![dict exists $nets_seen $net] || $wire > [lindex [dict get $nets_seen $net] 0]} {
      dict set nets_seen $net [list $wire $stage $kind $load $wire_before $wire_after $driver_before $driver_after]
    }
  }
}
puts ""
puts "nets by routed minus estimated wire delay to one load (ps), with the driver's delay change"
puts [format "%-44s %-9s %7s %7s %7s %7s %7s  %-40s %5s  %s" net kind wire est routed driver stage "driver" loads "routed layers (um)"]
foreach item [lrange [lsort -real -decreasing -index 1 [lmap {net values} $nets_seen {list $net {*}$values}]] 0 14] {
  lassign $item net wire stage kind load before after driver_before driver_after
  if {![dict exists $nets(routed) $net]} {
    stop "no routed layers for $net"
  }
  lassign [dict get $nets(routed) $net] driver loads layers
  puts [format "%-44s %-9s %7.2f %7.2f %7.2f %7.2f %7.2f  %-40s %5d  %s" $net $kind $wire $before $after \
    [expr {$driver_after - $driver_before}] $stage $driver $loads $layers]
}
