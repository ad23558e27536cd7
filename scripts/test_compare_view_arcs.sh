#!/usr/bin/env bash
# View arc comparison on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 2 ]; then
    echo "usage: $0 OLD_VIEW NEW_VIEW"
    exit 2
fi
old=$1
new=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# $(1) pass or fail, $(2) label, $(3) old view, $(4) new view
expect() {
    local outcome=$1 label=$2
    if python3 scripts/compare_view_arcs.py "$3" "$4" >"$work/log" 2>&1; then got=pass; else got=fail; fi
    if [ "$got" = "$outcome" ]; then
        passed=$((passed + 1))
        echo "test: $label: $got as expected, $(tail -1 "$work/log")"
    else
        failed=$((failed + 1))
        echo "test: $label: $got, expected $outcome"
        sed 's/^/    /' "$work/log"
    fi
}

# $(1) output, $(2) Python expression on text, the new view's content
mutate() {
    python3 - "$new" "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
changed = eval(sys.argv[3])
if changed == text:
    sys.exit("mutation changed nothing")
open(sys.argv[2], "w").write(changed)
EOF
}

expect pass "the two views" "$old" "$new"

# No derate in the checks
expect fail "old view against itself" "$old" "$old"

# Checks that fell
expect fail "views swapped" "$new" "$old"

# A clock to output delay moved
mutate "$work/delay.lib" 're.sub(r"(timing_type : rising_edge;.*?cell_rise\(\w+\) \{\s*values\(\")([0-9.]+)", lambda m: m.group(1) + str(float(m.group(2)) + 1.0), text, count=1, flags=re.S)' \
    && expect fail "delay arc moved" "$old" "$work/delay.lib"

# A clock tree arc moved
mutate "$work/tree.lib" 're.sub(r"(max_clock_tree_path;.*?values\(\")([0-9.]+)", lambda m: m.group(1) + str(float(m.group(2)) + 1.0), text, count=1, flags=re.S)' \
    && expect fail "clock tree arc moved" "$old" "$work/tree.lib"

# An arc dropped
mutate "$work/dropped.lib" 're.sub(r"\n\s*timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : hold_rising;.*?\n      \}\n", "\n", text, count=1, flags=re.S)' \
    && expect fail "hold arc dropped" "$old" "$work/dropped.lib"

# A pin capacitance changed
mutate "$work/capacitance.lib" 're.sub(r"(\bcapacitance : )([0-9.]+)", lambda m: m.group(1) + str(float(m.group(2)) * 2), text, count=1)' \
    && expect fail "pin capacitance changed" "$old" "$work/capacitance.lib"

# A cut file
head -c 200000 "$new" >"$work/cut.lib"
expect fail "cut file" "$old" "$work/cut.lib"

# A missing file
expect fail "missing file" "$old" "$work/none.lib"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
