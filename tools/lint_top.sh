#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

rtl_files=(tb/cells/*.v rtl/macros/*.v rtl/*.sv)

verilator --lint-only -Wall --top-module dbe_slice tests/lint/dbe_slice.vlt "${rtl_files[@]}"
poppy sim --lint-only -W all --top dbe_slice "${rtl_files[@]}"
poppy elab --top dbe_slice "${rtl_files[@]}" > /dev/null
echo "dbe_slice: lint and elaboration clean"
