#!/usr/bin/env bash
# Four-state simulation of the top after reset
set -uo pipefail
cd "$(dirname "$0")/.."

out=${DFT_OUT:-build/dft/four_state}
mkdir -p "$out"
list=$out/files.f
mode=rtl

# Collect the cell models, which the RTL's clock gates use too
# The kit ships RVT models alone, and the other flavours differ only in name
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v >"$out/cells_R.v" || { echo "four-state: FAIL: no cell models"; exit 2; }
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" >"$out/cells_$flavour.v"
done
ls "$out"/cells_*.v >"$list"

# Add the design: the top's RTL, or netlists with the macro models
if [ "${1:-}" = --netlist ]; then
    shift
    mode=netlist
    [ $# -gt 0 ] || { echo "four-state: FAIL: no netlist given"; exit 2; }
    ls macros/*.v >>"$list"
    printf '%s\n' "$@" >>"$list"
elif [ $# -gt 0 ]; then
    printf '%s\n' "$@" >>"$list"
elif [ -f designs/lfu_top.json ]; then
    python3 -c 'import json; print("\n".join(json.load(open("designs/lfu_top.json"))["files"]))' >>"$list"
    ls macros/*.v >>"$list"
else
    ls rtl/*.v macros/*.v >>"$list"
fi
echo tests/cases/four_state_tb.sv >>"$list"
echo "four-state: $mode, $(wc -l <"$list") files, log in $out/run.log"

# Run, and pass only on the bench's own verdict
timeout 600 tools/dft_sim.sh "$mode" four_state_tb "$list" >"$out/run.log" 2>&1
status=$?
grep -E '^four-state|unknown|FOUR-STATE' "$out/run.log"
if [ $status -eq 0 ] && grep -q '^FOUR-STATE PASS' "$out/run.log"; then
    echo "four-state: PASS"
    exit 0
fi
tail -n 3 "$out/run.log"
echo "four-state: FAIL (exit $status)"
exit 1
