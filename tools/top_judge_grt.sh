#!/usr/bin/env bash
# Global route verdict for the top
# Usage: top_judge_grt.sh GRT_LOG GRT_REPORT WNS_FLOOR_PS CONGESTION_REPORT
#
# The overflow is the router's own, from its last congestion report, which
# is the route that the detailed router starts from: edges over the capacity
# left after the layer adjustment, which keeps a quarter of every layer's
# tracks back. Every such edge is listed. The route passes with overflow
# only where laypnr's last GRT-9010 note says that all of them keep free
# physical tracks; an edge without one fails.
set -euo pipefail
log=$1
report=$2
floor=$3
congestion=$4

# Read the last route's congestion and free-track note, and the slack
if [ ! -f "$congestion" ]; then
    echo "grt: FAIL, no congestion report $congestion"
    exit 1
fi
overflow=$(awk '/comment:/ {split($2, c, ":"); split($3, u, ":"); if (u[2] > c[2]) n++} END {print n + 0}' "$congestion")
note=$(grep "GRT-9010" "$log" | tail -1 || true)
slack=$(awk '/^worst slack max/ {value = $4} END {print value}' "$report")
holds=$(awk '/^hold violation count/ {value = $4} END {print value}' "$report")
if [ -z "$slack" ] || [ -z "$holds" ]; then
    echo "grt: FAIL, no slack figure in $report"
    exit 1
fi
echo "grt: overflow on $overflow gcell edges in the router's last report, worst setup slack $slack ps, $holds hold violations"

# List each overflowing edge with its capacity and usage
awk '/^violation type/ {kind = tolower($3)} /comment:/ {split($2, c, ":"); split($3, u, ":")}
    /bbox/ && u[2] > c[2] {printf "grt: %s edge %s %s %s %s, capacity %d, usage %d\n", kind, $3, $4, $6, $7, c[2], u[2]}' "$congestion"

# The last route's overflow in the project's own words, for the target check.
# A route that ends without overflow prints no note, so a zero is taken only
# where the last congestion report lists no edge either.
if ! last=$(python3 "$(dirname "$0")/grt_last_route.py" "$log"); then
    echo "$last"
    echo "grt: FAIL, the last route's overflow can't be read from $log"
    exit 1
fi
if [[ "$last" == "grt: last route: 0 gcell edges"* ]] && [ "$overflow" != 0 ]; then
    echo "grt: FAIL, the log's last route shows no overflow but its congestion report lists $overflow edges"
    exit 1
fi
echo "$last"

# Start the detailed route only where every edge keeps a free track
if [ "$overflow" != 0 ]; then
    if ! echo "$note" | grep -q "all have free tracks"; then
        echo "grt: FAIL, $overflow overflowing edges, some without a free track: ${note:-no GRT-9010 note}"
        exit 1
    fi
    echo "grt: ${note#*\] }"
fi
if awk -v slack="$slack" -v floor="$floor" 'BEGIN {exit !(slack < floor)}'; then
    echo "grt: FAIL, setup slack $slack ps is below $floor ps"
    exit 1
fi
