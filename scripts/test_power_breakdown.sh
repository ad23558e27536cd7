#!/usr/bin/env bash
# Power breakdown against a small good run and broken copies of it
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
good=tests/cases/power/good
config=tests/cases/power/tiny.toml
libs=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz"
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
      "$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Run one folder; expect "pass" or a part of the failure message
expect() {
    local outcome=$1 name=$2 folder=$3
    local log status verdict
    log=$(python3 scripts/power_breakdown.py "$folder" tiny --config "$config" --output "$work/$name.rst" \
        --libs "${libs[@]}" "$folder/power/macro0.lib" --netlist "$folder/layout/final.v" --run "test case" 2>&1)
    status=$?
    verdict=$(grep -h '^power-breakdown: \(PASS\|FAIL\)' <<<"$log" | tail -1)
    if { [ "$outcome" = pass ] && [ $status -eq 0 ] && [[ $verdict == *PASS* ]]; } ||
       { [ "$outcome" != pass ] && [ $status -ne 0 ] && [[ $verdict == *"$outcome"* ]]; }; then
        passed=$((passed + 1))
        echo "pass  $name: ${verdict#power-breakdown: }"
    else
        failed=$((failed + 1))
        echo "FAIL  $name: exit $status, '${verdict#power-breakdown: }', expected '$outcome'"
        tail -n 5 <<<"$log" | sed 's/^/      /'
    fi
}

# Copy the good run to break one thing in it
copy() {
    rm -rf "${work:?}/$1"
    cp -r "$good" "$work/$1"
    echo "$work/$1"
}

echo "good run"
expect pass good "$good"

echo "broken runs"
folder=$(copy no_table)
rm "$folder/power/instances.tsv"
expect "no file" no_table "$folder"

folder=$(copy no_figure)
sed -i '/"clock_power_mw"/d' "$folder/report.json"
expect "no figure clock_power_mw" no_figure "$folder"

folder=$(copy short_row)
sed -i '3s/\t[^\t]*$//' "$folder/power/instances.tsv"
expect "unparsed line" short_row "$folder"

folder=$(copy sum)
python3 - "$folder/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report["figures"]["power_mw"] *= 1.01
json.dump(report, open(sys.argv[1], "w"))
EOF
expect "classes add up to" sum "$folder"

folder=$(copy activity_line)
echo 'set ::so::activity(clk) 1' >>"$folder/activity/activity.tcl"
expect "unparsed activity line" activity_line "$folder"

folder=$(copy netlist_line)
sed -i 's/^endmodule$/ garbage here;\nendmodule/' "$folder/layout/final.v"
expect "unparsed statement" netlist_line "$folder"

folder=$(copy stray)
printf 'ghost\tBUFx2_ASAP7_75t_R\t0.0\t0.0\t0.0\t0.0\n' >>"$folder/power/instances.tsv"
expect "neither in the netlist nor fill cells" stray "$folder"

folder=$(copy memory_clock)
sed -i 's/^\(set "::so::activity(u_mem.u_macro.clk)"\) {2e+09 /\1 {1e+09 /' "$folder/activity/activity.tcl"
expect "the phase estimate averages" memory_clock "$folder"

folder=$(copy ghost)
sed -i 's/u_other\.hold/u_other.ghost/' "$folder/layout/final.v" "$folder/power/instances.tsv" \
    "$folder/activity/activity.tcl"
expect "the workload run failed" ghost "$folder"

# Point the configuration at another run of the testbench
bench() {
    sed "s|tests/cases/power/tiny.json|$work/$1.json|" "$config" >"$work/$1.toml"
    python3 - "$2" "$work/$1.json" <<'EOF2'
import json, sys
design = json.load(open("tests/cases/power/tiny.json"))
design["bench"]["plusargs"] = [sys.argv[1]]
json.dump(design, open(sys.argv[2], "w"))
EOF2
    echo "$work/$1.toml"
}

config=$(bench failing +test=fail) expect "the workload run failed" failing "$good"
config=$(bench silent +test=silent) expect "printed no step lines" silent "$good"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
