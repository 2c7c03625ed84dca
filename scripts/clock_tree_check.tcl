source flow/load.tcl

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

proc picoseconds {seconds} {
  expr {$seconds * 1e12}
}

# latest rising-edge arrival of each clock at a pin, in seconds
proc latest_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock edge network]} continue
    if {$network ne "prop"} {
      stop "clock $clock is ideal at [get_full_name $pin]"
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  stop "one corner a session, not '$corner'"
}
set database $::env(CHECK_ODB)
if {![file exists $database]} {
  stop "no database $database"
}

read_libraries
read_db $database
set_thread_count 4

# A database before the tree has every sink on the port's net.
set port_loads [llength [[[[ord::get_db_block] findBTerm clk] getNet] getITerms]]
if {$port_loads > 16} {
  stop "no clock tree in $database: the clk port drives $port_loads pins"
}

# constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# parasitics
# A named estimate comes first (the global-route estimate, for a database
# before detailed routing), then a named SPEF, then extraction of a routed
# database, then an estimate from placement.
source $::env(SET_RC_TCL)
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set estimate [expr {[info exists ::env(CHECK_ESTIMATE)] ? $::env(CHECK_ESTIMATE) : ""}]
if {$estimate eq "global_route"} {
  # A global-route database, on the estimate that its closing rounds judge:
  # the routes saved in the database with the project's layer RC.
  if {$routed} {
    stop "$database is routed; the global-route estimate is for a database before detailed routing"
  }
  source flow/route_rc.tcl
  estimate_parasitics -global_routing
  set parasitics "global-route estimate with the project's layer RC"
} elseif {$estimate ne ""} {
  stop "unknown estimate '$::env(CHECK_ESTIMATE)'"
} elseif {$spef ne ""} {
  if {![file exists $spef]} {
    stop "no parasitics file $spef"
  }
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(CHECK_DIR)/clock_tree_$corner.spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted parasitics"
} else {
  # The clock nets run on M5 and above, as the tree was built for.
  set_wire_rc -clock -layer $::env(CTS_CLOCK_LAYER)
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

# a designed trunk's nets must carry parasitics (flow/trunk.tcl)
source flow/trunk.tcl
if {[catch {trunk::check_parasitics $corner} message]} {
  stop $message
}

# sinks
# Register clock pins leave out the clock gates. Macro clock pins are added,
# since the memories' Liberty has no sequential group.
set sinks {}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "is_clock==1"] {
    dict set sinks [get_full_name $pin] $pin
    incr macro_count
  }
}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set register_count [expr {[dict size $sinks] - $macro_count}]
if {$register_count == 0 || $macro_count == 0} {
  stop "found $register_count register and $macro_count macro clock pins"
}

# arrivals
# Late arrivals with the SDC's derates, since the targets hold with OCV.
sta::worst_slack_cmd max
set latest {}
set unclocked {}
foreach pin [dict values $sinks] {
  set found [latest_arrivals $pin]
  if {![dict size $found]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {clock time} $found {
    dict lappend latest $clock [list [get_full_name $pin] [picoseconds $time]]
  }
}
if {[llength $unclocked]} {
  puts "sinks without a clock: [llength $unclocked], first [lrange $unclocked 0 9]"
  stop "[llength $unclocked] clock pins see no clock"
}
if {![dict exists $latest clk]} {
  stop "clock clk reaches no sink"
}

set insertion_limit $::env(CTS_LATENCY_LIMIT)
set skew_limit $::env(CTS_SKEW_LIMIT)
set figures {}
dict for {clock pins} $latest {
  set ordered [lsort -real -index 1 $pins]
  set earliest [lindex $ordered 0 1]
  set insertion [lindex $ordered end 1]
  set skew [expr {$insertion - $earliest}]
  dict set figures $clock [list [llength $ordered] $insertion $skew]
  puts [format "%s at %s: %d sinks, arrival %.1f to %.1f ps, skew %.1f ps" \
    $clock $corner [llength $ordered] $earliest $insertion $skew]
  if {$clock ne "clk"} continue
  puts "latest sinks of $clock"
  foreach entry [lreverse [lrange $ordered end-9 end]] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  puts "earliest sinks of $clock"
  foreach entry [lrange $ordered 0 9] {
    puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

source scripts/clock_levels.tcl
report_clock_levels $corner

# pclk is reported beside clk and not judged
if {[dict exists $figures pclk]} {
  lassign [dict get $figures pclk] count insertion skew
  puts [format "clock tree at %s: pclk insertion %.1f ps, skew %.1f ps over %d sinks (not judged)" \
    $corner $insertion $skew $count]
}

lassign [dict get $figures clk] count insertion skew
set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "met" : "missed"}]
puts "sinks of both clocks: $register_count register and $macro_count macro clock pins"
puts [format "clock tree at %s: clk insertion %.1f ps (limit %s), skew %.1f ps (limit %s) over %d sinks, %s: %s" \
  $corner $insertion $insertion_limit $skew $skew_limit $count $parasitics $verdict]
if {$verdict ne "met"} {
  exit 1
}
