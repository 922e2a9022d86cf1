#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "=== ci step: $name"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== ci step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== ci step $name FAILED after $((SECONDS - start)) s"
    fi
}

# Require the verdict line of a signoff run
verdict() {
    local log=$1
    shift
    signoff "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|PARTIAL|OPEN)' && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Sources, bench and mutants at both levels
step part-function verdict build/ci/part-function.log run signoff/tsched_part.toml -j "$threads" \
    --only lock,design,bench --out build/signoff/ci-part-function
step top-function verdict build/ci/top-function.log run signoff/tsched_top.toml -j "$threads" \
    --only lock,design,bench,mutants --out build/signoff/ci-top-function

# Partition through global placement, with its own checks
step part-place make THREADS="$threads" ci-place
step part-early verdict build/ci/part-early.log run signoff/tsched_part.toml -j "$threads" \
    --early build/tsched_part/3_place.odb --out build/signoff/ci-part-early
step top-synth make THREADS="$threads" build/tsched_top/1_synth.v
step top-early verdict build/ci/top-early.log run signoff/tsched_top.toml -j "$threads" \
    --early build/tsched_top/1_synth.v --out build/signoff/ci-top-early
step floorplan-targets make THREADS="$threads" check-floorplan

echo "ci failures: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
