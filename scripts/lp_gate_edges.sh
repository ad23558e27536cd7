#!/usr/bin/env bash
# Gated memory clock edges of the low-power revision
set -uo pipefail
cd "$(dirname "$0")/.."

gated=rtl/lp/ram_2p_128x64_gated.v
design=designs/lfu_top_lp.json
while [ "${1:-}" = --gated ] || [ "${1:-}" = --design ]; do
    [ $# -ge 2 ] || { echo "usage: scripts/lp_gate_edges.sh [--gated FILE] [--design FILE] [TEST...]"; exit 2; }
    if [ "$1" = --gated ]; then gated=$2; else design=$2; fi
    shift 2
done
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(workload core_reset)
out=${GATE_EDGES_OUT:-build/lp_gate_edges}
mkdir -p "$out"
export SIM_THREADS=${THREADS:-4}

# Collect the cell models, which the clock gates use
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v >"$out/cells_R.v" || { echo "gate-edges: FAIL: no cell models"; exit 2; }
echo "$out/cells_R.v" >"$out/files.f"

# Add the design's RTL, bench and memory models, with the memory wrapper given
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"] + ["macros/%s.v" % name for name in design["macros"] if name != "lfu_port"]))' \
    "$design") || { echo "gate-edges: FAIL: no file list in $design"; exit 2; }
wrappers=0
for file in $files tests/cases/lp_gate_edges_tb.sv; do
    if [ "$file" = rtl/lp/ram_2p_128x64_gated.v ]; then
        file=$gated
        wrappers=$((wrappers + 1))
    fi
    [ -f "$file" ] || { echo "gate-edges: FAIL: no file $file"; exit 2; }
    echo "$file" >>"$out/files.f"
done
[ $wrappers -eq 1 ] || { echo "gate-edges: FAIL: the design lists the gated memory wrapper $wrappers times"; exit 2; }
echo "gate-edges: $(wc -l <"$out/files.f") files of $design, memory wrapper $gated"

# Run each test, and pass only on the bench's and the probe's verdicts with
# every port reported
failed=0
for test in "${tests[@]}"; do
    list=$out/$test.f
    log=$out/$test.log
    cp "$out/files.f" "$list"
    echo "+test=$test" >>"$list"
    echo "gate-edges: $test, log in $log"
    start=$SECONDS
    timeout 600 tools/dft_sim.sh rtl lp_gate_edges_tb "$list" >"$log" 2>&1
    status=$?
    grep -E '^gate-edges: u_port.* enabled cycles' "$log"
    grep -E 'without its enable' "$log" | head -n 6
    grep -E '^gate-edges: [0-9]+ ports|^GATE-EDGES|^BENCH' "$log"
    ports=$(grep -cE '^gate-edges: u_port[0-3]\.u_[a-z_]+ +(read|write) +[0-9]+ enabled cycles' "$log")
    if [ $status -eq 0 ] && [ "$ports" -eq 40 ] && grep -q '^BENCH PASS' "$log" && grep -q '^GATE-EDGES PASS' "$log"; then
        echo "gate-edges: $test: PASS in $((SECONDS - start)) s"
    else
        tail -n 3 "$log"
        echo "gate-edges: $test: FAIL (exit $status, $ports of 40 ports reported)"
        failed=$((failed + 1))
    fi
done

if [ $failed -eq 0 ]; then
    echo "gate-edges: PASS"
    exit 0
fi
echo "gate-edges: FAIL ($failed of ${#tests[@]} tests)"
exit 1
