#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/control}
threads=${THREADS:-2}
cd "$root"
mkdir -p "$build"

# Two ADC phase and pin-delay settings, the second with port B ahead of port A
settings=("770 500 400" "1999 900 200")

for index in "${!settings[@]}"; do
  read -r phase delay_a delay_b <<< "${settings[$index]}"
  parameters=(-GADCB_PHASE=$phase -GA_DELAY=$delay_a -GB_DELAY=$delay_b)

  # VERILATOR, RANDOM START STATE
  mkdir -p "$build/verilator/run$index"
  if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-ZERODLY \
      --x-initial unique --x-assign unique --top-module control_tb "${parameters[@]}" \
      -f tests/unit/control/files.f --Mdir "$build/verilator/run$index" -o sim \
      > "$build/verilator_run$index.log" 2>&1; then
    cat "$build/verilator_run$index.log"
    exit 1
  fi
  "$build/verilator/run$index/sim" +verilator+rand+reset+2 +verilator+seed+$((index + 1))

  # POPPY, FOUR STATES
  poppy sim --timescale 1ps/1ps -f tests/unit/control/files.f --top control_tb \
    -G ADCB_PHASE=$phase -G A_DELAY=$delay_a -G B_DELAY=$delay_b --seed $((index + 1)) --threads "$threads"
done
