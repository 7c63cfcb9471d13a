#!/bin/bash
set -euo pipefail

# Four-state run from all-unknown flops: the top, then its sources
top=$1
shift
threads=${THREADS:-4}
poppy sim --timescale 1ps/1ps -nospecify --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" "$@"
