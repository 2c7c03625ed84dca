#!/usr/bin/env bash
# usage: scripts/crossing_check.sh FOLDER
set -euo pipefail

fail() {
  echo "FAIL $*" >&2
  exit 1
}

folder=$1
mkdir -p "$folder"

# clock gate model
# The RTL names the kit's gate cell, whose state table read_liberty cannot model.
printf 'module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\n  reg enable;\n  always_latch if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n' \
  > "$folder/clock_gate.v"

mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#design[@]}" -gt 0 ] || fail "design.json lists no RTL"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#runs[@]}" -gt 0 ] || fail "design.json lists no bench runs"

options=(--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
  -Wno-ZERODLY --x-initial unique --x-assign unique --assert --cc --main --exe --build -j 4 -o sim)

# builds
start=$SECONDS
rm -rf "$folder/bench" "$folder/unit"
verilator "${options[@]}" --Mdir "$folder/bench" --top-module clu_tb --output-groups 4 --output-split-cfuncs 1000 \
  "$folder/clock_gate.v" rtl/models/*.sv "${design[@]}" tb/clu_tb.sv tb/clu_cdc_hold_check.sv > "$folder/bench.log" 2>&1 \
  || fail "the bench did not build, see $folder/bench.log"
verilator "${options[@]}" --Mdir "$folder/unit" --top-module status_crossing_tb \
  rtl/clu_sync.sv rtl/clu_cdc.sv tb/clu_cdc_hold_check.sv tb/status_crossing_tb.sv > "$folder/unit.log" 2>&1 \
  || fail "the status crossing bench did not build, see $folder/unit.log"
echo "built in $((SECONDS - start)) s"

status=0
verdict() {
  local log=$1
  local pass=$2
  local label=$3
  if grep -q "^$pass" "$log" && grep -q '^CROSSING HOLD PASS' "$log" \
    && ! grep -q -E '^(CROSSING HOLD|STATUS CROSSING) FAIL' "$log"; then
    echo "pass $label: $(grep -m 1 '^CROSSING HOLD PASS' "$log" | cut -d ' ' -f 4-)"
  else
    echo "FAIL $label: $(grep -m 1 -E '^(CROSSING HOLD (ERROR|FAIL)|STATUS CROSSING (ERROR|FAIL)|ERROR|BENCH FAIL)' "$log" \
      || echo 'no verdict'), see $log"
    status=1
  fi
}

# bench runs
for arguments in "${runs[@]}"; do
  name=$(echo "$arguments" | tr -d '+' | tr ' =' '_-')
  log=$folder/$name.log
  # shellcheck disable=SC2086
  "$folder/bench/sim" $arguments > "$log" 2>&1 || true
  verdict "$log" 'BENCH PASS' "$arguments"
done

# status crossing at each pclk phase
# The phases put the pclk edges at fine offsets spread over a clk period, one of them on the clk edge itself.
for phase in 0.05 0.625 0.63 0.96 1.87 2.78 3.37 3.69 4.60 5.51 6.42 7.33 8.24 9.15; do
  log=$folder/phase-$phase.log
  "$folder/unit/sim" "+phase_ns=$phase" > "$log" 2>&1 || true
  verdict "$log" 'STATUS CROSSING PASS' "phase $phase ns"
done
echo "finished in $((SECONDS - start)) s"
exit $status
