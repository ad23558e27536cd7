#!/usr/bin/env bash
# Model correlation table against good and bad timer tables
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: TIMER=COMMAND scripts/test_handoff_correlation.sh RESULTS VIEWS LEVEL LIMIT"
results=${1:?$usage}
views=${2:?$usage}
level=${3:?$usage}
limit=${4:?$usage}
: "${TIMER:?$usage}"

# The good tables of both modes come from the correlation rules
for name in flat_slow flat_fast model_slow model_fast; do
    for path in "$results/$level/$name.tsv" "$results/$level/shift/$name.tsv"; do
        [ -f "$path" ] || { echo "correlation-tests: FAIL: no file $path"; exit 2; }
    done
done
cases=$results/tests
rm -rf "$cases"
mkdir -p "$cases"
passed=0
failed=0

# Copy the good tables into a case, then let the caller spoil one
make_case() {
    local name=$1
    mkdir -p "$cases/$name/$level/shift"
    cp "$results/$level"/*.tsv "$cases/$name/$level/"
    cp "$results/$level"/shift/*.tsv "$cases/$name/$level/shift/"
    for log in "$results/$level"/arcs_*.log; do
        [ -f "$log" ] && cp "$log" "$cases/$name/$level/"
    done
    echo "$cases/$name/$level"
}

# Run the table writer on one case; expect "pass" or part of the failure
expect() {
    local outcome=$1 name=$2
    local log=$cases/$name.log
    python3 scripts/handoff_correlation.py --limit "$limit" --results "$cases/$name" --views "$views" \
        --rst "$cases/$name.rst" --modes func,shift "$level" >"$log" 2>&1
    local status=$?
    judge "$outcome" "$name" "$status" "$(grep -h '^correlation: FAIL, \|^correlation: PASS' "$log" | head -1)" "$log"
}

# Count one case's outcome against the expected one
judge() {
    local outcome=$1 name=$2 status=$3 verdict=$4 log=$5
    if { [ "$outcome" = pass ] && [ $status -eq 0 ] && [[ $verdict == *PASS* ]]; } ||
       { [ "$outcome" != pass ] && [ $status -ne 0 ] && [[ $verdict == *"$outcome"* ]]; }; then
        passed=$((passed + 1))
        echo "pass  $name: ${verdict#correlation: }"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, '${verdict#correlation: }', expected '$outcome'"
        tail -n 5 "$log" | sed 's/^/      /'
    fi
}

# Make the bad tables from the good ones
folder=$(make_case good)
folder=$(make_case optimistic)
awk -F'\t' -v OFS='\t' '$1 == "group" && $2 == "derated" && $3 == "scheduler requests" && NF == 14 { $5 = $5 + 10 } { print }' \
    "$folder/model_slow.tsv" > "$folder/model_slow.new" && mv "$folder/model_slow.new" "$folder/model_slow.tsv"
folder=$(make_case no_path)
awk -F'\t' -v OFS='\t' '$1 == "group" && $2 == "derated" && $3 == "ingress" { print $1, $2, $3, $4, "none"; next } { print }' \
    "$folder/model_fast.tsv" > "$folder/model_fast.new" && mv "$folder/model_fast.new" "$folder/model_fast.tsv"
folder=$(make_case no_group)
grep -v $'^group\tunderated\tfence masks\t' "$folder/flat_slow.tsv" > "$folder/flat_slow.new" && mv "$folder/flat_slow.new" "$folder/flat_slow.tsv"
folder=$(make_case cut_short)
grep -v '^end$' "$folder/model_slow.tsv" > "$folder/model_slow.new" && mv "$folder/model_slow.new" "$folder/model_slow.tsv"
folder=$(make_case unreadable)
sed -i 's/^end$/slack 12.5\nend/' "$folder/flat_fast.tsv"
folder=$(make_case missing)
rm "$folder/model_fast.tsv"
folder=$(make_case other_corner)
cp "$folder/flat_slow.tsv" "$folder/flat_fast.tsv"
folder=$(make_case shift_optimistic)
awk -F'\t' -v OFS='\t' '$1 == "group" && $2 == "derated" && $3 == "scan in" && NF == 14 { $5 = $5 + 10 } { print }' \
    "$folder/shift/model_slow.tsv" > "$folder/shift/model_slow.new" && mv "$folder/shift/model_slow.new" "$folder/shift/model_slow.tsv"
folder=$(make_case shift_missing)
rm "$folder/shift/flat_fast.tsv"
folder=$(make_case functional_in_shift)
cp "$folder/model_slow.tsv" "$folder/shift/model_slow.tsv"
folder=$(make_case shift_in_functional)
cp "$folder/shift/flat_fast.tsv" "$folder/flat_fast.tsv"

echo "correlation-tests: $level tables against a $limit ps limit, logs in $cases"
expect pass good
expect "model +" optimistic
expect "the model has no path where flat timing has one" no_path
expect "no underated line for fence masks" no_group
expect "cut short" cut_short
expect "unreadable line: slack 12.5" unreadable
expect "no file" missing
expect "not a flat table of the fast corner" other_corner
expect "$level shift scan in setup at SS: model +" shift_optimistic
expect "shift/flat_fast.tsv" shift_missing
expect "a table of the functional mode, not of the shift mode" functional_in_shift
expect "a table of the shift mode, not of the functional mode" shift_in_functional

# Start timer sessions whose mode doesn't fit; they stop before reading any
# file, so no library or netlist is given
session() {
    local outcome=$1 name=$2 mode=$3 sdc=$4
    local log=$cases/$name.log
    # shellcheck disable=SC2086
    env -u SCAN_ENABLE_FREE CORR_ROLE=flat CORR_LEVEL=$level CORR_DESIGN=lfu_port CORR_CORNER=slow CORR_MODE=$mode \
        CORR_LIBS=none.lib CORR_SDC=$sdc CORR_TABLE=$cases/$name.tsv $TIMER -exit scripts/handoff_correlation.tcl >"$log" 2>&1
    judge "$outcome" "$name" $? "$(grep -h '^correlation: FAIL, ' "$log" | head -1)" "$log"
}
session "is not the constraints of mode shift" shift_with_functional_constraints shift constraints/lfu_port/func.sdc
session "mode scan is neither func nor shift" unknown_mode scan constraints/lfu_port/scan.sdc

echo "correlation-tests: $passed as expected, $failed not"
[ $failed -eq 0 ]
