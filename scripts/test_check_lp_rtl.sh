#!/usr/bin/env bash
# The low-power and one-class RTL check against the project's files and against copies
# changed in ways it must refuse
set -uo pipefail
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# $(1) pass or fail, $(2) label, then the check's arguments
expect() {
    local outcome=$1 label=$2
    shift 2
    if python3 scripts/check_lp_rtl.py "$@" >"$work/log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$outcome" ]; then
        passed=$((passed + 1))
        echo "test: $label: $got as expected"
    else
        failed=$((failed + 1))
        echo "test: $label: $got, expected $outcome"
        sed 's/^/    /' "$work/log"
    fi
}

expect pass "project files"

# A fix landed in the frozen file alone
sed 's/^\(\s*\)\(assign\)/\1\2/; 0,/assign /s/assign /assign  /' rtl/lfu_port.v >"$work/frozen_fixed.v"
expect fail "frozen file changed alone" --frozen "$work/frozen_fixed.v"

# A memory left ungated in the copy
sed '0,/ram_2p_128x64_gated u_/s/ram_2p_128x64_gated u_/ram_2p_128x64 u_/' rtl/lp/lfu_port.v >"$work/ungated.v"
expect fail "memory left ungated" --copy "$work/ungated.v"

# A test enable tied off in the copy
sed '0,/\.test_enable   (scan_en)/s//.test_enable   (1'"'"'b0)/' rtl/lp/lfu_port.v >"$work/tied.v"
expect fail "test enable tied off" --copy "$work/tied.v"

# A one-class copy left at two classes
sed 's/parameter NUM_TC = 1/parameter NUM_TC = 2/' rtl/tc1/lfu_port.v >"$work/two_classes.v"
expect fail "one-class copy at two classes" --one-class "$work/two_classes.v"

# A one-class copy whose memory is ungated
sed '0,/ram_2p_128x64_gated u_/s/ram_2p_128x64_gated u_/ram_2p_128x64 u_/' rtl/tc1/lfu_port.v >"$work/one_class_ungated.v"
expect fail "one-class copy ungated" --one-class "$work/one_class_ungated.v"

# A missing file
expect fail "missing copy" --copy "$work/none.v"
expect fail "missing one-class copy" --one-class "$work/none.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
