#!/bin/bash
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/memory_unit}
threads=${THREADS:-2}
cd "$root"
mkdir -p "$build"
runs=0
passed=0

# A run passes only with a clean exit and the testbench's own PASS line
verdict() {
  local name=$1 log=$2 code=$3
  local line
  line=$(grep -m1 -E '^MEMORY (PASS|FAIL)' "$log" || echo "no verdict")
  runs=$((runs + 1))
  if [[ $code == 0 && $line == "MEMORY PASS" ]]; then
    passed=$((passed + 1))
    printf '  %-22s PASS\n' "$name"
  else
    printf '  %-22s FAIL (%s, exit %s)\n' "$name" "$line" "$code"
    grep -m3 -E 'ERROR|Error|Fatal|FATAL|fatal' "$log" | sed 's/^/    /'
  fi
}

# Two states from random power-up values
if ! verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j "$threads" \
    -f tests/unit/memory/files.f --top-module memory_tb -Mdir "$build/verilator" > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "memory unit: the testbench does not build: FAIL"
  exit 1
fi
for seed in 1 2 3; do
  log=$build/verilator_$seed.log
  timeout 300 "$build/verilator/Vmemory_tb" +verilator+rand+reset+2 +verilator+seed+"$seed" +seed="$seed" \
    > "$log" 2>&1
  verdict "verilator seed $seed" "$log" $?
done

# Four states from unknown flops
mkdir -p "$build/poppy"
for seed in 1 2; do
  log=$build/poppy/seed_$seed.log
  timeout 600 poppy sim --timescale 1ns/1ps -f tests/unit/memory/files.f --top memory_tb --seed "$seed" \
    --threads "$threads" --build-threads "$threads" --cache "$build/poppy/cache" +seed="$seed" > "$log" 2>&1
  verdict "poppy seed $seed" "$log" $?
done

if [[ $passed == "$runs" ]]; then
  echo "memory unit: $passed of $runs runs pass: PASS"
  exit 0
fi
echo "memory unit: $passed of $runs runs pass: FAIL"
exit 1
