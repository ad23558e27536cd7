#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci

# Give the mutant runs most of the machine, since steps run one at a time
export THREADS=${THREADS:-12}
passed=0
failed=0
failures=()

# Run one step, keep its log
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    echo "ci: $name: $*"
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
        tail -n 30 "$log" | sed 's/^/    /'
    fi
}

while read -r name target; do
    [ -z "$name" ] && continue
    step "$name" make --no-print-directory "$target"
done <scripts/ci_steps.txt

for name in "${failures[@]}"; do
    echo "ci: failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
