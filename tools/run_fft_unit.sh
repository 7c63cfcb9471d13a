#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/fft}
cd "$root"

# Two states from random power-up values
mkdir -p "$build"
if ! verilator --binary --timing --x-assign unique --x-initial unique -j 4 \
    -f tests/unit/fft/files.f --top-module fft512_tb -Mdir "$build/verilator" > "$build/verilator.log" 2>&1; then
  cat "$build/verilator.log"
  exit 1
fi
"$build/verilator/Vfft512_tb" +verilator+rand+reset+2 +verilator+seed+1

# Four states
poppy sim -f tests/unit/fft/files.f --top fft512_tb
