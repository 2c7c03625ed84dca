set work build/checks-gate/scan_shift
set chains 9

proc fail {message} {
  puts stderr "scan shift: FAIL: $message"
  exit 1
}

if {[llength $argv] != 3} {
  fail "usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_FILE CELL_MODELS"
}
lassign $argv netlist chain_file cell_models
set macro_models [list rtl/models/fakeram7_128x64.sv rtl/models/fakeregfile_64x64.sv]

foreach file [list $netlist $chain_file $cell_models tb/scan_shift_tb.sv {*}$macro_models] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
file mkdir $work
set start [clock seconds]

# chain file
set channel [open $chain_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
if {[lindex $lines 0] ne "chain\tclock\tposition\tinstance"} {
  fail "$chain_file does not start with the header line"
}
set members {}
set on_chain {}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 4} {
    fail "$chain_file line $line_number is not four fields: $line"
  }
  lassign $fields chain clock position instance
  if {![string is digit -strict $chain] || $chain >= $chains || ![string is digit -strict $position]} {
    fail "$chain_file line $line_number has a bad chain or position: $line"
  }
  set chain [scan $chain %d]
  set position [scan $position %d]
  set expected_clock [expr {$chain < 8 ? "clk" : "pclk"}]
  if {$clock ne $expected_clock} {
    fail "chain $chain is listed on $clock, not $expected_clock"
  }

  # the flow writes names with their brackets escaped
  set name [string map {\\ {}} $instance]
  if {[dict exists $on_chain $name]} {
    fail "$name is listed twice"
  }
  if {[dict exists $members $chain $position]} {
    fail "chain $chain position $position is listed twice"
  }
  dict set on_chain $name [list $chain $position]
  dict set members $chain $position $name
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $members $chain]} {
    fail "chain $chain is missing from $chain_file"
  }
  set length [dict size [dict get $members $chain]]
  for {set position 0} {$position < $length} {incr position} {
    if {![dict exists $members $chain $position]} {
      fail "chain $chain has no position $position"
    }
  }
  lappend lengths $length
}

# flops in the netlist
# Every flop must be a scan flop on exactly one chain. Latches and clock
# gates are not on chains.
set channel [open $netlist]
set scan_flops {}
set plain_flops 0
set has_top 0
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*module\s+clu\s*\(} $line]} {
    set has_top 1
  }
  if {![regexp {^\s*((?:SDF|DFF)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master token]} continue
  if {[string match SDF* $master]} {
    dict set scan_flops [string trimleft $token \\] $token
  } else {
    incr plain_flops
  }
}
close $channel
if {!$has_top} {
  fail "$netlist has no module clu"
}
if {$plain_flops} {
  fail "$netlist has $plain_flops flops without scan"
}
set missing [lmap name [dict keys $on_chain] {expr {[dict exists $scan_flops $name] ? [continue] : $name}}]
if {[llength $missing]} {
  fail "[llength $missing] chain members are not scan flops of $netlist, first [lindex $missing 0]"
}
set unchained [lmap name [dict keys $scan_flops] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $unchained]} {
  fail "[llength $unchained] scan flops of $netlist are on no chain, first [lindex $unchained 0]"
}
puts "scan shift: $netlist, [dict size $scan_flops] scan flops, all on chains of $chain_file"

# position probes
# The bench reads every chain member by name, so a chain file whose order
# differs from the stitching fails as well.
set probe_file $work/scan_positions.svh
set channel [open $probe_file w]
puts $channel "function automatic void check_positions(int edge_count);"
dict for {chain positions} $members {
  dict for {position name} $positions {
    puts $channel "  check_position($chain, $position, edge_count, dut.[dict get $scan_flops $name] .QN);"
  }
}
puts $channel "endfunction"
close $channel

# compile
# The kit's models of the set and reset flops carry conditional edge paths
# that Icarus does not take. Nothing here uses those cells, so that one
# message is expected, and any other line in the log fails the check.
set compile_log $work/compile.log
if {[catch {exec iverilog -g2012 -s scan_shift_tb -I $work -o $work/scan_shift.vvp \
    tb/scan_shift_tb.sv $cell_models {*}$macro_models $netlist >& $compile_log}]} {
  fail "iverilog failed on $netlist, see $compile_log"
}
set channel [open $compile_log]
set unexpected [lsearch -all -inline -not -regexp [split [string trim [read $channel]] \n] \
  {sorry: ifnone with an edge-sensitive path is not supported\.$|^$}]
close $channel
if {[llength $unexpected]} {
  puts [join [lrange $unexpected 0 19] \n]
  fail "[llength $unexpected] unexpected lines from iverilog, see $compile_log"
}

# simulate
set run_log $work/scan_shift.log
set arguments {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend arguments +length$chain=[lindex $lengths $chain]
}
set status [catch {exec timeout 900 vvp -n $work/scan_shift.vvp {*}$arguments >& $run_log}]
set channel [open $run_log]
set output [read $channel]
close $channel
puts -nonewline $output
if {![regexp -line {^FIGURE scan_chains_passed (\d+) of (\d+) } $output -> passed total]} {
  fail "simulation ended without its figure line, see $run_log"
}
if {$passed != $chains || $total != $chains} {
  fail "$passed of $total chains pass"
}
if {$status} {
  fail "simulation failed or timed out, see $run_log"
}
puts "scan shift: pass on $netlist in [expr {[clock seconds] - $start}] s"
