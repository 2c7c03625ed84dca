source flow/load.tcl

# constraints that match nothing
# Each pattern of a query in the SDC must find an object of its own, since
# OpenSTA only warns about one that finds none.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_$command
  proc $command {args} [string map [list QUERY $command] {
    if {"-of_objects" in $args || [llength $args] == 0} {
      return [sdc_QUERY {*}$args]
    }
    set found {}
    foreach pattern [lindex $args end] {
      set matched [sdc_QUERY {*}[lrange $args 0 end-1] $pattern]
      if {![llength $matched]} {
        lappend ::unmatched "QUERY $pattern"
      }
      lappend found {*}$matched
    }
    return $found
  }]
}

load_stage $::env(CHECK_DB)
set failures {}
foreach query $unmatched {
  lappend failures "sdc: $query matches nothing"
}

# unconstrained endpoints
# Scan inputs that are not stitched yet drive nothing and are left out.
sta::redirect_string_begin
check_setup -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "timing: check_setup reports problems"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_report [sta::redirect_string_end]
set block [ord::get_db_block]
set unstitched 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    incr unstitched
  }
}
set unconstrained {}
set scan_inputs 0
foreach line [lrange [split [string trim $endpoint_report] \n] 1 end] {
  if {[string match */SI [string trim $line]]} {
    incr scan_inputs
  } else {
    lappend unconstrained [string trim $line]
  }
}
if {$scan_inputs > $unstitched} {
  lappend unconstrained "[expr {$scan_inputs - $unstitched}] stitched scan inputs"
}
if {[llength $unconstrained]} {
  puts [join $unconstrained \n]
  lappend failures "timing: [llength $unconstrained] unconstrained endpoints"
}

# macros
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "grid: $unconnected supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid: $net fails check_power_grid ($message)"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
set report [open build/flow/ci_checks.pass w]
puts $report "constraints, endpoints, [llength $macros] macros and supplies checked on $::env(CHECK_DB)"
close $report
