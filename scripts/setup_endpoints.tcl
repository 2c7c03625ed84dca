source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach variable {ENDPOINTS_ODB ENDPOINTS_SPEF ENDPOINTS_COUNT ENDPOINTS_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "$variable is not set"
  }
}
set database $::env(ENDPOINTS_ODB)
set spef $::env(ENDPOINTS_SPEF)
set count $::env(ENDPOINTS_COUNT)
set output $::env(ENDPOINTS_OUT)
if {![string is integer -strict $count] || $count < 1} {
  stop "ENDPOINTS_COUNT '$count' is not a count"
}
if {[llength $::env(CORNERS)] != 1} {
  stop "one corner a session, not '$::env(CORNERS)'"
}
if {![file exists $database]} {
  stop "no database $database"
}
if {![file exists $spef]} {
  stop "no parasitics file $spef"
}

# The SDC is read after the SPEF, as the sign-off does, because its port
# delays count from a reference clock pin picked when it is read.
read_libraries
read_db $database
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
read_spef $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "unread parasitic annotation report: $annotation"
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "%s with %s at %s: %d unannotated drivers, worst setup %.1f ps" [file tail $database] \
  [file tail $spef] $::env(CORNERS) $unannotated $worst]

# properties are in the user time unit
set unit_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]

# hold cells and repair repeaters
proc is_hold_cell {inst} {
  expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}
}

proc is_repeater {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  regexp {^(load_slew|wire|max_length|max_cap|fanout|split|rebuffer)[0-9]+$} [lindex [split [$inst getName] /] end]
}

proc instance_of {name} {
  set cut [string last / $name]
  return [expr {$cut < 0 ? "" : [string range $name 0 [expr {$cut - 1}]]}]
}

proc leaf {name} {
  lindex [split $name /] end
}

proc plain {name} {
  string map {\\ ""} $name
}

# latest arrival of a clock edge at a register's clock pin, in ps from the edge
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

# the worst path of each of the worst endpoints
set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $count} {
  stop "[llength $ends] setup paths in [file tail $database], not $count"
}
set ends [lrange $ends 0 [expr {$count - 1}]]
set first_slack [expr {[get_property [lindex $ends 0] slack] * $unit_ps}]
if {abs($first_slack - $worst) > 0.05} {
  stop [format "worst path slack %.2f ps, worst setup slack %.2f ps" $first_slack $worst]
}

# A cell's share of a path is its arc and the wire it drives, measured from
# the arrival at its input pin to the arrival at the next pin.
set rows {}
foreach end $ends {
  set endpoint [plain [get_full_name [$end pin]]]
  set start [plain [get_full_name [get_property $end startpoint]]]
  set slack [expr {[get_property $end slack] * $unit_ps}]
  set points [get_property $end points]

  set first [lindex $points 0]
  set launch ""
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) .*\mcrpr_pin (\S+)} [$first tag] -> clock edge clock_pin]
      && $clock_pin ne "null"} {
    set launch [launch_arrival [get_pins [plain $clock_pin]] $clock $edge]
    if {$launch eq ""} {
      stop "no $clock arrival at $clock_pin, the launch of the path to $endpoint"
    }
    set clock_object [get_clocks $clock]
    set edge_time [expr {[lindex [$clock_object waveform] [expr {$edge eq "^" ? 0 : 1}]] * 1e12}]
    set period [expr {[get_property $clock_object period] * $unit_ps}]
    if {$edge_time < 0 || $edge_time >= $period} {
      stop [format "%s edge at %.1f ps is outside its %.1f ps period" $clock $edge_time $period]
    }
    set launch [expr {$launch - $edge_time}]
  } elseif {[get_ports -quiet $start] eq ""} {
    stop "no launching clock pin read for $start, the start of the path to $endpoint"
  }
  set skew ""
  if {$launch ne "" && ![$end is_output_delay]} {
    set skew [expr {[$end target_clk_delay] * 1e12 - $launch}]
  }

  set names [lmap point $points {plain [get_full_name [get_property $point pin]]}]
  set times [lmap point $points {expr {[get_property $point arrival] * $unit_ps}}]
  set hold_names {}
  set hold_delay 0.0
  set repeaters 0
  set repeater_delay 0.0
  for {set index 1} {$index < [llength $names]} {incr index} {
    set name [lindex $names $index]
    set input [lindex $names [expr {$index - 1}]]
    if {[instance_of $name] ne [instance_of $input] || [instance_of $name] eq ""} continue
    # hierarchical names keep their escaped brackets in the database
    set inst [$block findInst [instance_of $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [instance_of $name]]]
    }
    if {$inst eq "NULL"} {
      stop "no instance [instance_of $name] on the path to $endpoint"
    }
    set hold [is_hold_cell $inst]
    set repeater [is_repeater $inst]
    if {!$hold && !$repeater} continue
    if {$index + 1 >= [llength $names]} {
      stop "$name ends the path to $endpoint"
    }
    set delay [expr {[lindex $times [expr {$index + 1}]] - [lindex $times [expr {$index - 1}]]}]
    if {$hold} {
      lappend hold_names [leaf [instance_of $name]]
      set hold_delay [expr {$hold_delay + $delay}]
    } else {
      incr repeaters
      set repeater_delay [expr {$repeater_delay + $delay}]
    }
  }
  lappend rows [list $endpoint $slack $start $hold_names $hold_delay $repeaters $repeater_delay $skew]
}

# table
proc literal {text} {
  return "``$text``"
}

set header {endpoint {slack (ps)} startpoint {hold cells} {hold (ps)} repeaters {repeaters (ps)} {skew (ps)}}
set cells {}
foreach row $rows {
  lassign $row endpoint slack start hold_names hold_delay repeaters repeater_delay skew
  lappend cells [list [literal $endpoint] [format %+.1f $slack] [literal $start] \
    [expr {[llength $hold_names] ? [join $hold_names ", "] : "none"}] [format %.1f $hold_delay] \
    $repeaters [format %.1f $repeater_delay] [expr {$skew eq "" ? "no clock" : [format %+.1f $skew]}]]
}
set widths [lmap title $header {string length $title}]
foreach row $cells {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {cells widths} {
  string trimright [join [lmap cell $cells width $widths {format "%-*s" $width $cell}] "  "]
}
set lines [list $rule [table_line $header $widths] $rule]
foreach row $cells {
  lappend lines [table_line $row $widths]
}
lappend lines $rule

file mkdir [file dirname $output]
set file [open $output w]
puts $file [join $lines \n]
close $file

# The log is written a line at a time, because a single puts of over 4 kB
# came out of OpenROAD with a few characters repeated at the 4 kB mark.
foreach line $lines {
  puts $line
}
puts [format "%d worst setup endpoints at %s in %s" $count $::env(CORNERS) $output]
