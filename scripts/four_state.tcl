set work build/checks-gate/four_state

proc fail {message} {
  puts stderr "four-state: FAIL: $message"
  exit 1
}

if {[llength $argv] != 2} {
  fail "usage: tclsh scripts/four_state.tcl NETLIST CELL_MODELS"
}
lassign $argv netlist cell_models
set macro_models [list rtl/models/fakeram7_128x64.sv rtl/models/fakeregfile_64x64.sv]

foreach file [list $netlist $cell_models tb/four_state_tb.sv {*}$macro_models] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
file mkdir $work
set start [clock seconds]

# compile
# The kit's models of the set and reset flops carry conditional edge paths
# that Icarus does not take. Nothing here uses those cells, so that one
# message is expected, and any other line in the log fails the check.
set compile_log $work/compile.log
if {[catch {exec iverilog -g2012 -s four_state_tb -o $work/four_state.vvp \
    tb/four_state_tb.sv $cell_models {*}$macro_models $netlist >& $compile_log}]} {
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
set run_log $work/four_state.log
set status [catch {exec timeout 600 vvp -n $work/four_state.vvp >& $run_log}]
set channel [open $run_log]
set output [read $channel]
close $channel
puts -nonewline $output
if {![regexp -line {^FIGURE four_state_unknown_samples (\d+) } $output -> unknown]} {
  fail "simulation ended without its figure line, see $run_log"
}
if {$unknown != 0} {
  fail "$unknown unknown samples of control outputs"
}
if {$status} {
  fail "simulation failed or timed out, see $run_log"
}
puts "four-state: pass on $netlist in [expr {[clock seconds] - $start}] s"
