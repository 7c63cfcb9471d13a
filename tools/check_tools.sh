#!/bin/bash
set -euo pipefail

# COMMANDS THE FLOW, BENCHES AND CHECKS CALL
for command in verilator poppy gatesyn laypnr eqcheck signoff openroad yosys; do
  command -v "$command" > /dev/null || { echo "missing tool: $command"; exit 1; }
done
