#!/usr/bin/env bash
# The one-class bench check against the project's files and against copies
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
    if python3 scripts/check_tc1_bench.py "$@" >"$work/log" 2>&1; then got=pass; else got=fail; fi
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

# A fix landed in the locked bench alone, away from every hunk
mkdir -p "$work/locked_fixed"
cp tb/lfu_model.sv "$work/locked_fixed/"
sed 's/"BENCH PASS"/"BENCH PASS" /' tb/lfu_tb.sv >"$work/locked_fixed/lfu_tb.sv"
expect fail "locked bench changed alone" --locked-dir "$work/locked_fixed"

# A change to the one-class copy that its patch does not hold
mkdir -p "$work/copy_edited"
cp tb/tc1/lfu_tb.sv "$work/copy_edited/"
sed 's/localparam int VOQS = 32;/localparam int VOQS = 64;/' tb/tc1/lfu_model.sv >"$work/copy_edited/lfu_model.sv"
expect fail "one-class copy edited alone" --copy-dir "$work/copy_edited"

# A one-class patch whose context no longer matches
sed '0,/^ \(  localparam int SLOTS = 512;\)$/s//  \1/' tb/tc1/one_class.patch >"$work/stale.patch"
expect fail "one-class patch out of date" --patch "$work/stale.patch"

# A late-change patch that no longer applies
sed '0,/^-  localparam bit \[31:0\] ID_VALUE = 32.h4C465501;$/s//-  localparam bit [31:0] ID_VALUE = 32'"'"'h4C465500;/' \
    eco/testbench.patch >"$work/late_stale.patch"
expect fail "late-change patch out of date" --late-patch "$work/late_stale.patch"

# A patch that touches one file only
sed '/^--- a\/tb\/lfu_tb.sv$/,$d' tb/tc1/one_class.patch >"$work/model_only.patch"
expect fail "one-class patch of the model alone" --patch "$work/model_only.patch"

# Missing files
expect fail "missing one-class patch" --patch "$work/none.patch"
expect fail "missing copy" --copy-dir "$work/none"
expect fail "missing locked bench" --locked-dir "$work/none"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
