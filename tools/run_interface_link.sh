#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/interface_link}
threads=${THREADS:-2}
runs=(gain_offset_together read_rate response_order swap_at_strobe core_reset_status)
# Runs about timing windows also go at the 1.1 GHz grade
timed_runs=(read_rate swap_at_strobe)
cd "$root"
mkdir -p "$build"
status=0

verdict() {
  local log=$1 code=$2 seconds=$3 line
  line=$(grep -m1 -xE 'INTERFACE (PASS|FAIL)' "$log" || echo "no verdict")
  [[ $line == "INTERFACE PASS" && $code == 0 ]] || status=1
  printf '  %-28s %-16s exit %-3s %7.2f s\n' "$(basename "$log" .log)" "$line" "$code" "$seconds"
}

# VERILATOR, RANDOM START STATE
if ! verilator --binary --timing -j "$threads" -Wno-fatal --x-initial unique --x-assign unique -Itests/cases/latency \
    --top-module link_cases_tb -f tests/interface/link_cases.f --Mdir "$build/verilator" -o sim \
    > "$build/verilator_build.log" 2>&1; then
  tail -20 "$build/verilator_build.log"
  exit 1
fi
mkdir -p "$build/verilator/runs"
echo "verilator, random start state"
for run in "${runs[@]}"; do
  periods=(1.0)
  [[ " ${timed_runs[*]} " == *" $run "* ]] && periods+=(0.909)
  for period in "${periods[@]}"; do
    log=$build/verilator/runs/${run}_$period.log
    begin=$(date +%s.%N)
    "$build/verilator/sim" +verilator+rand+reset+2 +verilator+seed+1 +test="$run" +period_ns="$period" > "$log" 2>&1
    verdict "$log" $? "$(echo "$(date +%s.%N) - $begin" | bc)"
  done
done

# POPPY, FOUR STATES
mkdir -p "$build/poppy"
echo "poppy, four states, core period 1.0 ns"
for run in "${runs[@]}"; do
  log=$build/poppy/$run.log
  begin=$(date +%s.%N)
  poppy sim --timescale 1ns/1ps -Itests/cases/latency --top link_cases_tb -f tests/interface/link_cases.f --seed 1 \
    --threads "$threads" --build-threads "$threads" --cache "$build/poppy/cache" +test="$run" +period_ns=1.0 \
    > "$log" 2>&1
  verdict "$log" $? "$(echo "$(date +%s.%N) - $begin" | bc)"
done
exit $status
