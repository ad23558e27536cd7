#!/usr/bin/env bash
# Global route verdict
# Usage: port_judge_grt.sh GRT_LOG GRT_REPORT WNS_FLOOR_PS
set -euo pipefail
log=$1
report=$2
floor=$3

# Read the final congestion and the worst setup slack
overflow=$(awk '/Final congestion report/ {final = 1} final && $1 == "Total" {print $NF; exit}' "$log")
slack=$(awk '/^worst slack max/ {value = $4} END {print value}' "$report")
holds=$(awk '/^hold violation count/ {value = $4} END {print value}' "$report")
if [ -z "$overflow" ] || [ -z "$slack" ] || [ -z "$holds" ]; then
    echo "grt: FAIL, no congestion or slack figure in $log or $report"
    exit 1
fi
echo "grt: overflow $overflow, worst setup slack $slack ps, $holds hold violations"

# Start the detailed route only without overflow and near timing
if [ "$overflow" != 0 ]; then
    echo "grt: FAIL, $overflow overflowing tracks"
    exit 1
fi
if awk -v slack="$slack" -v floor="$floor" 'BEGIN {exit !(slack < floor)}'; then
    echo "grt: FAIL, setup slack $slack ps is below $floor ps"
    exit 1
fi
