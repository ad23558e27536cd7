#!/usr/bin/env bash
# Global route verdict for the top
# Usage: top_judge_grt.sh GRT_LOG GRT_REPORT WNS_FLOOR_PS
#
# The router's overflow counts against the capacity left after the layer
# adjustment, which keeps a quarter of every layer's tracks back. An edge
# over that capacity passes only where laypnr reports free tracks left on
# it (GRT-9010); an edge without a free track fails.
set -euo pipefail
log=$1
report=$2
floor=$3

# Read the first route's congestion, its free-track note, and the slack
overflow=$(awk '/Final congestion report/ {final = 1} final && $1 == "Total" {print $NF; exit}' "$log")
note=$(grep -m1 "GRT-9010" "$log" || true)
tightest=$(grep -m1 "GRT-9011" "$log" | sed 's/.*GRT-9011\] //' || true)
slack=$(awk '/^worst slack max/ {value = $4} END {print value}' "$report")
holds=$(awk '/^hold violation count/ {value = $4} END {print value}' "$report")
if [ -z "$overflow" ] || [ -z "$slack" ] || [ -z "$holds" ]; then
    echo "grt: FAIL, no congestion or slack figure in $log or $report"
    exit 1
fi
echo "grt: overflow $overflow over the adjusted capacity, worst setup slack $slack ps, $holds hold violations"
[ -z "$tightest" ] || echo "grt: $tightest"

# Start the detailed route only where every edge keeps a free track
if [ "$overflow" != 0 ]; then
    if ! echo "$note" | grep -q "all have free tracks"; then
        echo "grt: FAIL, $overflow overflowing edges, some without a free track: ${note:-no GRT-9010 note}"
        exit 1
    fi
    echo "grt: every overflowing edge keeps a free track"
fi
if awk -v slack="$slack" -v floor="$floor" 'BEGIN {exit !(slack < floor)}'; then
    echo "grt: FAIL, setup slack $slack ps is below $floor ps"
    exit 1
fi
