#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/link}
threads=${THREADS:-2}
summary='link: [0-9]+ passed, 0 failed'
cd "$root"
mkdir -p "$build"

# VERILATOR, RANDOM START STATE
if ! verilator --binary --timing -j "$threads" --timescale 1ps/1ps --x-initial unique --x-assign unique \
    --top-module link_tb -F tests/unit/link/files.f --Mdir "$build/verilator" -o sim \
    > "$build/verilator_build.log" 2>&1; then
  cat "$build/verilator_build.log"
  exit 1
fi
"$build/verilator/sim" +verilator+rand+reset+2 +verilator+seed+1 | tee "$build/verilator.log"
grep -Eqx "$summary" "$build/verilator.log"

# POPPY, FOUR STATES
poppy sim --timescale 1ps/1ps -F tests/unit/link/files.f --top link_tb --seed 1 --threads "$threads" \
  | tee "$build/poppy.log"
grep -Eqx "$summary" "$build/poppy.log"

# POPPY, RANDOM START STATE OF THE LINK INTERFACE
poppy sim --timescale 1ps/1ps -F tests/unit/link/files.f --top link_tb --seed 2 --threads "$threads" \
  --two-state=random:2 --two-state-module link_if | tee "$build/poppy_random.log"
grep -Eqx "$summary" "$build/poppy_random.log"
