#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/interface/streams}
threads=${THREADS:-2}
runs=(gap_scan_end gap_scan_phase empty_scan_end port_reset_late word0_phase scan_chain short_scan_between random_scans)
periods=(1.0 0.909)
cd "$root"
mkdir -p "$build"
status=0

verdict() {
  local simulator=$1 period=$2 log=$3 seconds=$4
  local line
  line=$(grep -m1 -xE 'INTERFACE (PASS|FAIL)' "$log" || echo "no verdict")
  printf '  %-9s %-6s %-16s %-15s %6.2f s\n' "$simulator" "$period" "$(basename "$log" .log)" "$line" "$seconds"
  [[ $line == "INTERFACE PASS" ]] || status=1
}

# VERILATOR, ONE BUILD FOR ALL RUNS
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Itests/cases/latency --top-module stream_cases_tb \
    -f tests/interface/stream_cases.f --Mdir "$build/verilator" -o sim > "$build/verilator_build.log" 2>&1; then
  tail -20 "$build/verilator_build.log"
  exit 1
fi
for period in "${periods[@]}"; do
  mkdir -p "$build/verilator/runs_$period"
  for run in "${runs[@]}"; do
    log=$build/verilator/runs_$period/$run.log
    begin=$(date +%s.%N)
    "$build/verilator/sim" +test="$run" +period_ns="$period" > "$log" 2>&1
    code=$?
    verdict verilator "$period" "$log" "$(echo "$(date +%s.%N) - $begin" | bc)"
    [[ $code == 0 ]] || status=1
  done
done

# POPPY, FOUR STATES
for period in "${periods[@]}"; do
  mkdir -p "$build/poppy/runs_$period"
  for run in "${runs[@]}"; do
    log=$build/poppy/runs_$period/$run.log
    begin=$(date +%s.%N)
    poppy sim --timescale 1ns/1ps -Itests/cases/latency --top stream_cases_tb --seed 1 --threads "$threads" \
      --build-threads "$threads" --cache "$build/poppy/cache" -f tests/interface/stream_cases.f \
      +test="$run" +period_ns="$period" > "$log" 2>&1
    code=$?
    verdict poppy "$period" "$log" "$(echo "$(date +%s.%N) - $begin" | bc)"
    [[ $code == 0 ]] || status=1
  done
done
exit $status
