#!/usr/bin/env bash
# The gated memory clock check against the project's wrapper and against
# copies whose gates pass edges without their enable
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
export GATE_EDGES_OUT=$work/run
wrapper=rtl/lp/ram_2p_128x64_gated.v
passed=0
failed=0

# $(1) pass or fail, $(2) label, $(3) a line the log must hold, then the
# check's arguments
expect() {
    local outcome=$1 label=$2 shows=$3
    shift 3
    if scripts/lp_gate_edges.sh "$@" workload >"$work/log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$outcome" ] && grep -qE "$shows" "$work/log"; then
        passed=$((passed + 1))
        echo "test: $label: $got as expected"
        grep -E "$shows" "$work/log" | head -n 2 | sed 's/^/    /'
    else
        failed=$((failed + 1))
        echo "test: $label: $got, expected $outcome with a line matching '$shows'"
        tail -n 8 "$work/log" | sed 's/^/    /'
    fi
}

# $(1) copy, $(2) gate instance; tie that gate's enable high
tie_open() {
    sed "/clock_gate $2 (/,/);/s/\.enable      (\(read\|write\)_enable)/.enable      (1'b1)/" "$wrapper" >"$1"
    if cmp -s "$wrapper" "$1"; then
        echo "test: $2: the copy is unchanged, so the case can't be made"
        failed=$((failed + 1))
    fi
}

expect pass "project wrapper" '^GATE-EDGES PASS'

# The read gate passes every edge
tie_open "$work/read_open.v" u_read_gate
expect fail "read gate enable tied high" 'u_port2\.u_desc_hi read .* [1-9][0-9]* without enable$' --gated "$work/read_open.v"

# The write gate passes every edge
tie_open "$work/write_open.v" u_write_gate
expect fail "write gate enable tied high" 'u_port0\.u_free write: edge at .* without its enable' --gated "$work/write_open.v"

# A wrapper that does not compile leaves no result line
sed '$d' "$wrapper" >"$work/broken.v"
expect fail "wrapper that does not compile" 'FAIL \(exit [1-9][0-9]*, 0 of 40 ports reported\)' --gated "$work/broken.v"

# A missing wrapper
expect fail "missing wrapper" 'FAIL: no file' --gated "$work/none.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
