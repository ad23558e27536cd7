#!/usr/bin/env bash
# Simulator call for the four-state, scan shift, gated clock and core reset checks
set -euo pipefail

mode=$1
top=$2
list=$3
options=()

# Gate netlists run from X without cell timing
[ "$mode" = netlist ] && options+=(-nospecify)

# Cap the threads where the caller gives a number
[ -n "${SIM_THREADS:-}" ] && options+=(--threads "$SIM_THREADS" --build-threads "$SIM_THREADS")

exec poppy sim -f "$list" --top "$top" "${options[@]}"
