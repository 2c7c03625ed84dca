#!/usr/bin/env bash
# usage: scripts/power_ratio.sh FOLDER, with the netlist in FOLDER/clu.v.new;
# the power window of each test is left in FOLDER/TEST.vcd
set -euo pipefail

fail() {
  echo "FAIL $*" >&2
  exit 1
}

# keeps the older file when nothing changed, so the bench is not rebuilt
replace() {
  if cmp -s "$1.new" "$1"; then rm "$1.new"; else mv "$1.new" "$1"; fi
}

folder=$1
netlist=$folder/clu.v
[ -s "$netlist.new" ] || fail "no netlist $netlist.new"
replace "$netlist"
export TMPDIR=/tmp

# cell models
# yosys writes a module for each Liberty cell. Only the ports are traced, so
# that the dump names instance pins and nothing inside the cells.
models=$folder/models
mkdir -p "$models"
libraries=()
for library in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*; do
  copy=$models/$(basename "$library" .gz)
  zcat -f "$library" > "$copy"
  libraries+=("$copy")
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $models/liberty.v" > "$models/yosys.log" 2>&1 \
  || fail "yosys could not read the Liberty files, see $models/yosys.log"
awk '
  /^module / {
    split($0, header, /[()]/)
    count = split(header[2], names, /, */)
    delete ports
    for (i = 1; i <= count; i++) ports[names[i]] = 1
    hidden = 0
  }
  /^endmodule/ && hidden { print "  /* verilator tracing_on */" }
  /^  (reg|wire) / {
    name = $NF
    sub(/;$/, "", name)
    if (!(name in ports) && !hidden) { print "  /* verilator tracing_off */"; hidden = 1 }
  }
  { print }
' "$models/liberty.v" > "$models/cells.v.new"
replace "$models/cells.v"

# The clock gates' state tables are beyond read_liberty, so each gets a latch
# by hand. Cells without Liberty (taps, fill, decap) must have no connection
# and get an empty module. Modules of a hierarchical netlist model themselves.
awk '/^ +[A-Za-z_][A-Za-z0-9_]* [^ ]/ && $1 !~ /^(input|output|inout|wire|reg|assign)$/ {
  print $1, ($0 ~ /\(\);$/ ? "open" : "connected")
}' "$netlist" | sort -u > "$models/masters.txt"
grep -ho '^module [A-Za-z0-9_]*' "$models/cells.v" rtl/models/*.sv "$netlist" | awk '{print $2}' | sort -u > "$models/modeled.txt"
while read -r master use; do
  if grep -qx "$master" "$models/modeled.txt"; then
    continue
  elif [[ $master == ICG* ]]; then
    printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' "$master"
  elif [ "$use" = open ] && ! grep -q "^$master connected$" "$models/masters.txt"; then
    printf 'module %s;\nendmodule\n' "$master"
  else
    fail "no model for $master"
  fi
done < "$models/masters.txt" > "$models/extra.v.new"
replace "$models/extra.v"

# Verilator refuses an instance and a net of one name in a module, as the
# tree builder's delay buffers have them. The nets are renamed, because the
# dump names pins by their instance.
perl -e '
  open my $in, "<", $ARGV[0] or die "$ARGV[0]: $!\n";
  my @lines = <$in>;
  my (%wires, %instances, %renamed);
  for (@lines) {
    $wires{$1} = 1 if /^\s*wire\s+(?:\[[^\]]*\]\s+)?([A-Za-z_][\w\$]*)\s*;/;
    $instances{$1} = 1 if /^\s*[A-Za-z_]\w*\s+([A-Za-z_][\w\$]*)\s*\(/;
  }
  for (grep { $instances{$_} } keys %wires) {
    die "no free name for net $_\n" if $wires{"${_}_net"} || $instances{"${_}_net"};
    $renamed{$_} = "${_}_net";
  }
  my $rename = sub {
    my ($text) = @_;
    $text =~ s{(\\\S+\s)|([A-Za-z_][\w\$]*)}{defined $1 ? $1 : ($renamed{$2} // $2)}ge;
    return $text;
  };
  for (@lines) {
    if (/^(\s*[A-Za-z_]\w*\s+([A-Za-z_][\w\$]*)\s*)(\(.*)$/s && $instances{$2}) {
      print $1, $rename->($3);
    } else {
      print $rename->($_);
    }
  }
  print STDERR scalar(keys %renamed), " nets renamed\n";
' "$netlist" > "$folder/clu_sim.v.new" 2> "$folder/rename.log" || fail "$(cat "$folder/rename.log")"
replace "$folder/clu_sim.v"

# gate-level bench
# Only the netlist is traced, by scope, since tracing_off on the bench file
# would also drop every instance below it. The bench's real variables must
# stay out of the dump because read_vcd has no case for a real value change.
# It takes the identifier after the value for a new token, so an identifier
# starting with # stops the read (stoll) and one starting with 0, 1 or b can
# silently alter another signal's activity. Signals and instances that start
# with an underscore are traced, since yosys names its cells that way.
bench=$folder/bench
sim=$bench/sim
printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "power_ratio.bench.dut*"\n' > "$folder/trace.vlt.new"
replace "$folder/trace.vlt"
sources=("$folder/trace.vlt" "$models/cells.v" "$models/extra.v" rtl/models/*.sv rtl/clu_pkg.sv "$folder/clu_sim.v" tb/clu_tb.sv scripts/power_ratio.sv)
rebuild=0
[ -x "$sim" ] || rebuild=1
for source in "${sources[@]}"; do
  [ "$rebuild" = 1 ] || [ "$source" -nt "$sim" ] && rebuild=1
done
if [ "$rebuild" = 1 ]; then
  start=$SECONDS
  rm -rf "$bench"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --cc --main --exe --build -j 4 --Mdir "$bench" \
    --top-module power_ratio -o sim --trace-vcd --trace-underscore --output-groups 4 --output-split-cfuncs 1000 \
    "${sources[@]}" > "$folder/build.log" 2>&1 || fail "the gate-level bench did not build, see $folder/build.log"
  echo "gate-level bench built in $((SECONDS - start)) s"
fi

# runs
# Each test runs once to find its window and once more with the dump. The
# dump goes through a pipe that keeps the window and drops the rest.
period=$(python3 -c 'import json; print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])')
for test in workload idle quarter; do
  arguments=$(python3 -c "import json, sys; print([p for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0] == '+test=$test'][0])") \
    || fail "design.json has no +test=$test run"
  log=$folder/$test.log
  "$sim" $arguments +period_ns=$period > "$log" 2>&1 || fail "$test run failed, see $log"
  grep -q '^BENCH PASS' "$log" || fail "$test run did not pass, see $log"
  window=$(grep -E '^FIGURE \S+_(start|end)_ns ' "$log" || true)
  [ "$(echo "$window" | grep -c .)" = 2 ] || fail "$test run prints no window, see $log"
  from=$(echo "$window" | awk '$2 ~ /_start_ns$/ {print $3}')
  to=$(echo "$window" | awk '$2 ~ /_end_ns$/ {print $3}')
  cut=$(awk -v to="$to" 'BEGIN {printf "%d", to * 1000 + 0.5}')

  pipe=$folder/$test.pipe
  dump=$folder/$test.vcd
  rm -f "$pipe" "$dump"
  mkfifo "$pipe"
  awk -v cut="$cut" '
    !done && /^#[0-9]/ && substr($0, 2) + 0 > cut { print "#" cut; done = 1 }
    !done { print }
  ' < "$pipe" > "$dump" &
  filter=$!
  start=$SECONDS
  "$sim" $arguments +period_ns=$period +dump="$pipe" +from_ns="$from" +to_ns="$to" > "$folder/$test.dump.log" 2>&1 \
    || fail "$test run with the dump failed, see $folder/$test.dump.log"
  wait "$filter"
  rm -f "$pipe"
  grep -q '^BENCH PASS' "$folder/$test.dump.log" || fail "$test run with the dump did not pass"
  [ "$(grep -E '^FIGURE \S+_(start|end)_ns ' "$folder/$test.dump.log")" = "$window" ] \
    || fail "$test run with the dump moved its window"
  grep -qx '$timescale 1ps $end' "$dump" || fail "$dump is not in ps"
  real=$(sed '/^\$enddefinitions/q' "$dump" | grep -m 1 '^ *\$var real ' || true)
  [ -z "$real" ] || fail "$dump holds a real variable, which read_vcd cannot parse: $real"
  [ "$(tail -n 1 "$dump")" = "#$cut" ] || fail "$dump ends before $to ns"
  echo "$test: window $from to $to ns, $(du -m "$dump" | cut -f1) MB dumped in $((SECONDS - start)) s"
done
