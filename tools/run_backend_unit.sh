#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/backend}
threads=${THREADS:-2}
cd "$root"
mkdir -p "$build"

# Two states from random power-up values
if ! verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -j "$threads" \
    -f tests/unit/backend/files.f --top-module backend_tb -Mdir "$build/verilator" > "$build/verilator.log" 2>&1; then
  cat "$build/verilator.log"
  exit 1
fi
"$build/verilator/Vbackend_tb" +verilator+rand+reset+2 +verilator+seed+1

# Four states, with two patterns of the link's ready
for seed in 1 2; do
  poppy sim --timescale 1ns/1ps -f tests/unit/backend/files.f --top backend_tb --seed "$seed" \
    --threads "$threads" --build-threads "$threads"
done
