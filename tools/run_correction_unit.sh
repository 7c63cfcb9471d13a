#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/correction}
threads=${THREADS:-4}
cd "$root"
mkdir -p "$build"

# VECTORS
# The committed vectors must be what the model gives now
python3 tests/unit/correction/gen_vectors.py --output "$build/vectors"
diff -r "$build/vectors" tests/cases/correction

for taps in 7 11 15; do
  vectors=tests/cases/correction/taps$taps

  # VERILATOR, RANDOM START STATE
  mkdir -p "$build/verilator/taps$taps"
  if ! verilator --binary --timing -j "$threads" --x-initial unique --x-assign unique \
      --top-module correction_tb -GTAPS=$taps -f tests/unit/correction/files.f \
      --Mdir "$build/verilator/taps$taps" -o sim > "$build/verilator_taps$taps.log" 2>&1; then
    cat "$build/verilator_taps$taps.log"
    exit 1
  fi
  "$build/verilator/taps$taps/sim" +vectors=$vectors +verilator+rand+reset+2 +verilator+seed+$taps

  # POPPY, FOUR STATES
  poppy sim -f tests/unit/correction/files.f --top correction_tb -G TAPS=$taps +vectors=$vectors \
    --seed $taps --threads "$threads"
done
