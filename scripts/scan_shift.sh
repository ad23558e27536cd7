#!/usr/bin/env bash
# Scan shift simulation through every chain of a stitched netlist
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
case "$level" in
    port | top) ;;
    *)
        echo "usage: scripts/scan_shift.sh port|top NETLIST... [+max_length=N]"
        exit 2
        ;;
esac
out=${DFT_OUT:-build/dft/scan_shift_$level}
mkdir -p "$out"
list=$out/files.f

# Collect cell and macro models, the netlists and the bench
# The kit ships RVT models alone, and the other flavours differ only in name
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cat "$models"/asap7sc7p5t_*_RVT_*.v "$models"/empty.v >"$out/cells_R.v" || { echo "scan-shift: FAIL: no cell models"; exit 2; }
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$out/cells_R.v" >"$out/cells_$flavour.v"
done
ls "$out"/cells_*.v >"$list"
ls macros/*.v >>"$list"
netlists=0
for item in "$@"; do
    if [[ $item == +* ]]; then
        echo "$item" >>"$list"
    elif [ -f "$item" ]; then
        echo "$item" >>"$list"
        netlists=$((netlists + 1))
    else
        echo "scan-shift: FAIL: no file $item"
        exit 2
    fi
done
[ $netlists -gt 0 ] || { echo "scan-shift: FAIL: no netlist given"; exit 2; }
printf '%s\n' tests/cases/scan_shift_check.sv "tests/cases/scan_shift_${level}_tb.sv" >>"$list"
echo "scan-shift: $level, $netlists netlists, log in $out/run.log"

# Run, and pass only on the bench's own verdict
timeout 1800 tools/dft_sim.sh netlist "scan_shift_${level}_tb" "$list" >"$out/run.log" 2>&1
status=$?
grep -E '^scan-shift|SCAN-SHIFT' "$out/run.log"
if [ $status -eq 0 ] && grep -q '^SCAN-SHIFT PASS' "$out/run.log"; then
    echo "scan-shift: PASS"
    exit 0
fi
tail -n 3 "$out/run.log"
echo "scan-shift: FAIL (exit $status)"
exit 1
