#!/usr/bin/env bash
# APB accesses across a core reset, on one configuration of the top
set -uo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/apb_core_reset.sh [--name NAME] [--design FILE] [--copies DIR] [--id HEX]"
name=base
design=designs/lfu_top.json
copies=
block_id=
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || { echo "$usage"; exit 2; }
    case $1 in
        --name) name=$2 ;;
        --design) design=$2 ;;
        --copies) copies=$2 ;;
        --id) block_id=$2 ;;
        *) echo "$usage"; exit 2 ;;
    esac
    shift 2
done
out=${APB_CORE_RESET_OUT:-build/apb_core_reset}/$name
list=$out/files.f
log=$out/run.log
mkdir -p "$out"
export SIM_THREADS=${SIM_THREADS:-2}

# Collect the cell models, which the RTL's clock gates use
# The kit ships RVT models alone, and the other flavours differ only in name
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v >"$out/cells_R.v" || { echo "apb-core-reset: $name: FAIL: no cell models"; exit 2; }
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" >"$out/cells_$flavour.v"
done
ls "$out"/cells_*.v >"$list"

# Add the design's RTL and memory models, each file replaced by its copy in
# the copies folder where it has one
files=$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + ["macros/%s.v" % macro for macro in design["macros"] if macro != "lfu_port"]))' \
    "$design") || { echo "apb-core-reset: $name: FAIL: no file list in $design"; exit 2; }
replaced=()
for file in $files; do
    if [ -n "$copies" ] && [ -f "$copies/$(basename "$file")" ]; then
        file=$copies/$(basename "$file")
        replaced+=("$file")
    fi
    [ -f "$file" ] || { echo "apb-core-reset: $name: FAIL: no file $file"; exit 2; }
    echo "$file" >>"$list"
done
if [ -n "$copies" ] && [ ${#replaced[@]} -eq 0 ]; then
    echo "apb-core-reset: $name: FAIL: no file of $design has a copy in $copies"
    exit 2
fi
echo tests/cases/apb_core_reset_tb.sv >>"$list"
[ -n "$block_id" ] && echo "+block_id=$block_id" >>"$list"
echo "apb-core-reset: $name: $(grep -c '\.s\?v$' "$list") files of $design, ${#replaced[@]} from ${copies:-no copies folder}, ID ${block_id:-not checked}"
echo "apb-core-reset: $name: log in $log"

# Run, and pass only on the bench's own verdict and summary
start=$SECONDS
timeout 900 tools/dft_sim.sh rtl apb_core_reset_tb "$list" >"$log" 2>&1
status=$?
grep -E '^apb-core-reset: FAIL' "$log" | head -n 20
grep -E '^apb-core-reset: (case [123]:|control|[0-9]+ writes|edge [0-9]+ after the rise)|APB-CORE-RESET' "$log"
if [ $status -eq 0 ] && grep -q '^apb-core-reset: case 1: .*; case 2: ' "$log" && grep -q '^apb-core-reset: case 3: ' "$log" \
    && grep -q '^APB-CORE-RESET PASS' "$log"; then
    echo "apb-core-reset: $name: PASS in $((SECONDS - start)) s"
    exit 0
fi
grep -q 'APB-CORE-RESET' "$log" || tail -n 3 "$log"
echo "apb-core-reset: $name: FAIL (exit $status) in $((SECONDS - start)) s"
exit 1
