#!/usr/bin/env bash
# Constraint check against good and bad hand-off constraints
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: TIMER=COMMAND LIBS=FILES scripts/test_check_handoff_sdc.sh FOLDER DESIGN ORIGINAL.sdc"
folder=${1:?$usage}
design=${2:?$usage}
original=${3:?$usage}
: "${TIMER:?$usage}" "${LIBS:?$usage}"

# The good constraints and the originals' slacks come from the hand-off rule
good=$folder/${design}_func.sdc
table=$folder/work/func_slow.slack
for path in "$good" "$table" "$original" "$folder/$design.v" "$folder/${design}_slow.spef"; do
    [ -f "$path" ] || { echo "handoff-tests: FAIL: no file $path"; exit 2; }
done
cases=$folder/tests
rm -rf "$cases"
mkdir -p "$cases"
passed=0
failed=0

# Check one file at the slow corner; expect "pass" or part of the failure
expect() {
    local outcome=$1 name=$2 sdc=$3
    local log=$cases/$name.log
    # shellcheck disable=SC2086
    CHECK_ROLE=handoff CHECK_LABEL=$name CHECK_LIBS="$LIBS" CHECK_NETLIST=$folder/$design.v \
        CHECK_DESIGN=$design CHECK_SPEF=$folder/${design}_slow.spef CHECK_TABLE=$table \
        CHECK_SDC=$sdc CHECK_SIDES=max $TIMER -exit scripts/check_handoff_sdc.tcl >"$log" 2>&1
    local status=$?
    local verdict
    verdict=$(grep -h '^handoff-check: \(PASS\|FAIL\)' "$log" | tail -1)
    if { [ "$outcome" = pass ] && [ $status -eq 0 ] && [[ $verdict == *PASS* ]]; } ||
       { [ "$outcome" != pass ] && [ $status -ne 0 ] && [[ $verdict == *"$outcome"* ]]; }; then
        passed=$((passed + 1))
        echo "pass  $name: ${verdict#handoff-check: }"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, '${verdict#handoff-check: }', expected '$outcome'"
        tail -n 5 "$log" | sed 's/^/      /'
    fi
}

# Make the bad files from the good one
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$good" >"$cases/no_reference.sdc"
awk '!done && /^set_output_delay / && / -max / { $2 = $2 + 20; done = 1 } { print }' "$good" >"$cases/budget.sdc"
grep -v '^set_case_analysis' "$good" >"$cases/no_case.sdc"
grep -v '^set_input_delay' "$good" >"$cases/no_inputs.sdc"
{ echo "source /opt/signoff/sdc.tcl"; cat "$good"; } >"$cases/sourced.sdc"

echo "handoff-tests: $design functional constraints at the slow corner, logs in $cases"
expect pass good "$good"
expect "does not stand alone" originals "$original"
expect "does not stand alone" sourced "$cases/sourced.sdc"
expect "setup slacks differ" no_reference "$cases/no_reference.sdc"
expect "setup slacks differ" budget "$cases/budget.sdc"
expect "setup slacks differ" no_case "$cases/no_case.sdc"
expect "setup slacks differ" no_inputs "$cases/no_inputs.sdc"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
