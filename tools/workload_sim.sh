#!/usr/bin/env bash
# Simulator call for the power breakdown's workload run
set -euo pipefail

list=$1
top=$2
shift 2

# Run on one thread, four states, with the bench's plusargs
exec poppy sim -f "$list" --top "$top" --threads 1 "$@"
