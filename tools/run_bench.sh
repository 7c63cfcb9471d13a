#!/bin/bash
set -uo pipefail

# BENCH_ROOT names another tree of the same layout, such as the patched sources of a later release
root=$(cd "${BENCH_ROOT:-$(dirname "$0")/..}" && pwd)
build=${BUILD_DIR:-$root/build/verif/bench}
threads=${THREADS:-2}
period=${PERIOD:-1.0}
runs=(workload idle reset_core reset_adc reset_link clock_slip scan_end tables saturation link_errors strobe swap_coef)
sources=(tb/cells/*.v rtl/macros/*.v rtl/*.sv tb/dbe_slice_tb.sv)
cd "$root"
mkdir -p "$build"
status=0

verdict() {
  local log=$1 seconds=$2
  local line
  line=$(grep -m1 -E '^BENCH (PASS|FAIL)' "$log" || echo "no verdict")
  printf '  %-12s %-24s %6.2f s\n' "$(basename "$log" .log)" "$line" "$seconds"
  [[ $line == "BENCH PASS" ]] || status=1
}

# VERILATOR, AS THE SIGN-OFF BENCH CHECK BUILDS IT, THEN FROM A RANDOM START STATE
for start in zero random; do
  options=()
  plusargs=()
  if [[ $start == random ]]; then
    options=(--x-initial unique --x-assign unique)
    plusargs=(+verilator+rand+reset+2 +verilator+seed+3)
  fi
  if ! verilator --binary --timing -j "$threads" -Wno-fatal "${options[@]}" -Itests/cases/bench -Itests/cases/latency \
      --top-module dbe_slice_tb --Mdir "$build/verilator_$start" -o sim "${sources[@]}" \
      > "$build/verilator_${start}_build.log" 2>&1; then
    tail -20 "$build/verilator_${start}_build.log"
    exit 1
  fi
  echo "verilator, $start start, core period $period ns"
  for run in "${runs[@]}"; do
    mkdir -p "$build/verilator_$start/runs"
    log=$build/verilator_$start/runs/$run.log
    begin=$(date +%s.%N)
    "$build/verilator_$start/sim" "${plusargs[@]}" +test="$run" +period_ns="$period" > "$log" 2>&1
    verdict "$log" "$(echo "$(date +%s.%N) - $begin" | bc)"
  done
done

# POPPY, FOUR STATES
echo "poppy, four states, core period $period ns"
mkdir -p "$build/poppy"
for run in "${runs[@]}"; do
  log=$build/poppy/$run.log
  begin=$(date +%s.%N)
  poppy sim --timescale 1ns/1ps -Itests/cases/bench -Itests/cases/latency --top dbe_slice_tb --threads "$threads" \
    --build-threads "$threads" --cache "$build/poppy/cache" "${sources[@]}" +test="$run" +period_ns="$period" \
    > "$log" 2>&1
  verdict "$log" "$(echo "$(date +%s.%N) - $begin" | bc)"
done
exit $status
