#!/usr/bin/env bash
# Simulator call for the four-state and scan shift checks
set -euo pipefail

mode=$1
top=$2
list=$3
options=()

# Gate netlists run from X without cell timing
[ "$mode" = netlist ] && options+=(-nospecify)

exec poppy sim -f "$list" --top "$top" "${options[@]}"
