set stream_inputs {tower_valid tower_data[*] tower_last cluster_ready}
set stream_outputs {cluster_valid cluster_data[*] cluster_last tower_ready}
set tolerance_ps 5.0
set tolerance_share 0.03

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# port timing
# The same constraints go on the flat block and on the model: clocks at their
# ports, zero port delays, no uncertainty and no derate, so that the figures
# are the setup and hold times and the clock-to-output delays themselves.
proc check_constraints {} {
  create_clock -name clk -period 10000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports scan_en]
  set_input_delay 0 -clock clk [get_ports $::stream_inputs]
  set_output_delay 0 -clock clk [get_ports $::stream_outputs]
  set_load 10 [get_ports $::stream_outputs]
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [[lindex $ends 0] slack]
}

# {port {figure value}}, in ps; a figure without a path is left out
proc port_figures {} {
  set period 10e-9
  set figures {}
  foreach port [get_ports $::stream_inputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [worst_slack -${edge}_from $port -path_delay max]
      if {$slack ne ""} {
        dict set figures $name setup_$edge [picoseconds [expr {$period - $slack}]]
      }
      set slack [worst_slack -${edge}_from $port -path_delay min]
      if {$slack ne ""} {
        dict set figures $name hold_$edge [picoseconds [expr {-$slack}]]
      }
    }
  }
  foreach port [get_ports $::stream_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [worst_slack -${edge}_to $port -path_delay max]
      if {$slack ne ""} {
        dict set figures $name late_$edge [picoseconds [expr {$period - $slack}]]
      }
      set slack [worst_slack -${edge}_to $port -path_delay min]
      if {$slack ne ""} {
        dict set figures $name early_$edge [picoseconds $slack]
      }
    }
  }
  return $figures
}

# model side, run in OpenSTA under a wrapper that holds the model alone
if {[info exists ::env(VIEW_CHECK_MODEL)]} {
  read_liberty $::env(VIEW_CHECK_MODEL)
  read_verilog $::env(VIEW_CHECK_WRAPPER)
  link_design clu_view
  check_constraints
  set file [open $::env(VIEW_CHECK_FIGURES) w]
  set pins 0
  foreach pin [get_pins u_clu/*] {
    if {[get_name $pin] ni {VDD VSS}} {
      incr pins
    }
  }
  puts $file [list ports [llength [get_ports *]] pins $pins figures [port_figures]]
  close $file
  exit 0
}

source flow/load.tcl
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not '$corner'"
}
set tag [dict get {slow ss typical tt fast ff} $corner]
set database $::env(VIEW_CHECK_ODB)
set lef $::env(VIEW_CHECK_DIR)/clu.lef
set liberty $::env(VIEW_CHECK_DIR)/clu_$tag.lib
set spef $::env(VIEWS_DIR)/clu_$tag.spef
set work $::env(VIEWS_DIR)/check
set committed [list $lef $::env(VIEW_CHECK_DIR)/clu.bumps.toml]
foreach other {ss tt ff} {
  lappend committed $::env(VIEW_CHECK_DIR)/clu_$other.lib
}
foreach file [list $database $spef {*}$committed] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
file mkdir $work
set failures {}

read_libraries
read_db $database
set_thread_count 4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# abstract
read_lef -library $lef
set master [[ord::get_db] findMaster clu]
if {$master eq "NULL"} {
  stop "$lef holds no macro clu"
}
if {[$master getType] ne "BLOCK"} {
  lappend failures "abstract: class [$master getType], not BLOCK"
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "abstract: size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (dbu)"
}

# pins, each with the layer and shapes of the block's own pin
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "abstract: no pin $name"
    continue
  }
  incr pin_count
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    lappend failures "abstract: pin $name is [$mterm getSigType] [$mterm getIoType], the block's [$bterm getSigType] [$bterm getIoType]"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[lsort $expected] ne [lsort $found] || ![llength $found]} {
    lappend failures "abstract: pin $name has [llength $found] shapes unlike the block's [llength $expected]"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach shape $found {
      if {[lindex $shape 0] ne "M9"} {
        lappend failures "abstract: supply pin $name has a shape on [lindex $shape 0]"
        break
      }
    }
    continue
  }
  foreach shape $found {
    lassign $shape layer x0 y0 x1 y1
    if {$x0 != [$die xMin] && $x1 != [$die xMax] && $y0 != [$die yMin] && $y1 != [$die yMax]} {
      lappend failures "abstract: pin $name stands off the edge on $layer"
    }
  }
}
if {[llength [$master getMTerms]] != $pin_count} {
  lappend failures "abstract: [llength [$master getMTerms]] pins, the block has $pin_count"
}
foreach net {VDD VSS} {
  if {[$master findMTerm $net] eq "NULL"} {
    lappend failures "abstract: no supply pin $net"
  }
}

# obstructions over the whole outline on M1 to M8, none on M9
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M9"} {
    lappend failures "abstract: an obstruction on M9 covers the supply pins"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
    lappend covered $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  if {$layer ni $covered} {
    lappend failures "abstract: $layer is not obstructed over the whole outline"
  }
}
puts "abstract: [$master getWidth] x [$master getHeight] dbu, $pin_count pins, whole-outline obstructions on [lsort -unique $covered]"

# wrapper around the model, with the block's ports
set buses {}
set directions {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set wrapper $work/clu_view_$tag.v
set file [open $wrapper w]
puts $file "module clu_view ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name bits} $buses {
  set width [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $file "  [dict get $directions $name] $width$name;"
  lappend connections ".$name\($name\)"
}
puts $file "  clu u_clu ([join $connections {, }]);"
puts $file "endmodule"
close $file

# model figures, in a separate OpenSTA session
set model_figures $work/model_$tag.txt
file delete $model_figures
set status [catch {
  exec env VIEW_CHECK_MODEL=[file normalize $liberty] VIEW_CHECK_WRAPPER=[file normalize $wrapper] \
    VIEW_CHECK_FIGURES=[file normalize $model_figures] \
    sta -no_splash -exit -threads 4 [info script] 2>@1
} output]
puts $output
if {$status || ![file exists $model_figures]} {
  stop "the model $liberty could not be timed"
}
set file [open $model_figures]
set found [read $file]
close $file
if {[dict get $found pins] != [dict get $found ports]} {
  lappend failures "model: [dict get $found pins] pins for the block's [dict get $found ports] ports"
}
set model [dict get $found figures]

# flat figures with the extracted parasitics of this corner
read_spef $spef
check_constraints
set flat [port_figures]

# comparison
# The model holds one clock-to-output arc a transition, the late one. The
# flat block's early delay is set beside it and reported, not judged: the
# difference is how much a hold check at the top level through that port is
# optimistic.
set compared 0
set worst {}
dict for {port figures} $flat {
  dict for {figure value} $figures {
    lassign [split $figure _] kind edge
    set key [expr {$kind eq "early" ? "late_$edge" : $figure}]
    if {![dict exists $model $port $key]} {
      lappend failures "model: no $kind arc for a $edge at $port"
      continue
    }
    set modelled [dict get $model $port $key]
    set off [expr {abs($modelled - $value)}]
    if {![dict exists $worst $kind] || $off > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $off $port $edge]
    }
    if {$kind eq "early"} continue
    incr compared
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($value))}]
    if {$off > $allowed} {
      lappend failures [format "%s %s %s: flat %.1f ps, model %.1f ps, off by %.1f ps (allowed %.1f)" \
        $port $kind $edge $value $modelled $off $allowed]
    }
  }
}
foreach port [get_ports $stream_inputs] {
  set name [get_full_name $port]
  foreach figure {setup_rise setup_fall hold_rise hold_fall} {
    if {![dict exists $flat $name $figure]} {
      lappend failures "flat: no $figure path from $name"
    }
  }
}
foreach port [get_ports $stream_outputs] {
  set name [get_full_name $port]
  foreach figure {late_rise late_fall} {
    if {![dict exists $flat $name $figure]} {
      lappend failures "flat: no $figure path to $name"
    }
  }
}

# ranges over the ports
foreach kind {setup hold late early} {
  set flat_values {}
  set model_values {}
  dict for {port figures} $flat {
    foreach edge {rise fall} {
      if {![dict exists $figures ${kind}_$edge]} continue
      lappend flat_values [dict get $figures ${kind}_$edge]
      set key [expr {$kind in {late early} ? "late_$edge" : "${kind}_$edge"}]
      if {[dict exists $model $port $key]} {
        lappend model_values [dict get $model $port $key]
      }
    }
  }
  if {![llength $flat_values] || ![llength $model_values]} continue
  set label [dict get {setup "setup, inputs" hold "hold, inputs" late "clock to output, late" early "clock to output, early (not judged)"} $kind]
  lassign [dict get $worst $kind] off port edge
  puts [format "%s at %s: flat %.1f to %.1f ps, model %.1f to %.1f ps, worst difference %.1f ps at %s %s" \
    $label $corner [tcl::mathfunc::min {*}$flat_values] [tcl::mathfunc::max {*}$flat_values] \
    [tcl::mathfunc::min {*}$model_values] [tcl::mathfunc::max {*}$model_values] $off $port $edge]
}

foreach failure [lrange $failures 0 29] {
  puts "  $failure"
}
if {[llength $failures] > 30} {
  puts "  and [expr {[llength $failures] - 30}] more"
}
if {[llength $failures] || !$compared} {
  puts "FAIL view check at $corner: [llength $failures] faults over $compared port figures, tolerance $tolerance_ps ps or [expr {100 * $tolerance_share}]%"
  exit 1
}
puts "PASS view check at $corner: $compared port figures within $tolerance_ps ps or [expr {100 * $tolerance_share}]% of the flat block"
