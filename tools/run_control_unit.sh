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

# WHOLE SLICE FROM RESET
rtl_files=(tb/cells/*.v rtl/macros/*.v rtl/*.sv)
mkdir -p "$build/verilator/slice"
if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps -Wno-ZERODLY \
    --x-initial unique --x-assign unique --top-module slice_reset_tb tests/lint/dbe_slice.vlt \
    "${rtl_files[@]}" tests/unit/control/slice_reset_tb.sv --Mdir "$build/verilator/slice" -o sim \
    > "$build/verilator_slice.log" 2>&1; then
  cat "$build/verilator_slice.log"
  exit 1
fi
"$build/verilator/slice/sim" +verilator+rand+reset+2 +verilator+seed+7

poppy sim --timescale 1ps/1ps --top slice_reset_tb "${rtl_files[@]}" tests/unit/control/slice_reset_tb.sv \
  --seed 7 --threads "$threads"
