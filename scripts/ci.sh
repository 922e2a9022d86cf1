#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-14}
share=$(( threads / 3 > 0 ? threads / 3 : 1 ))
source scripts/steps.sh

mkdir -p build/ci

# Run the three groups side by side, each with its share of the threads, and
# take each group's tally from its log
group() {
    local name=$1
    shift
    ( "$@" ) > "build/ci/$name.log" 2>&1
    echo $? > "build/ci/$name.status"
}

# Sources, bench, coverage and mutants of the partition
part_function() {
    step part-function verdict "PASS|PARTIAL|OPEN" build/ci/part-function.signoff.log run signoff/tsched_part.toml \
        -j "$share" --only lock,design,bench,coverage,mutants --out build/signoff/ci-part-function
    finish part-function
}

# The same at the top
top_function() {
    step top-function verdict "PASS|PARTIAL|OPEN" build/ci/top-function.signoff.log run signoff/tsched_top.toml \
        -j "$share" --only lock,design,bench,coverage,mutants --out build/signoff/ci-top-function
    finish top-function
}

# Four-state reset, the partition through global placement with its checks,
# and the early checks of both levels
physical() {
    step xprop make THREADS="$share" check-xprop
    step part-place make THREADS="$share" ci-place
    step part-early verdict "PASS|PARTIAL|OPEN" build/ci/part-early.log run signoff/tsched_part.toml -j "$share" \
        --early build/tsched_part/3_place.odb --out build/signoff/ci-part-early
    step top-synth make THREADS="$share" build/tsched_top/1_synth.v
    step top-early verdict "PASS|PARTIAL|OPEN" build/ci/top-early.log run signoff/tsched_top.toml -j "$share" \
        --early build/tsched_top/1_synth.v --out build/signoff/ci-top-early
    step floorplan-targets make THREADS="$share" check-floorplan
    step eco-revisions make THREADS="$share" check-eco-revisions
    finish physical
}

group part-function part_function &
group top-function top_function &
group physical physical &
wait

# Report each group and fail on any failed step
status=0
for name in part-function top-function physical; do
    echo "=== group $name"
    grep -E '^=== step|failures:|passed, ' "build/ci/$name.log"
    if [ "$(cat "build/ci/$name.status" 2>/dev/null)" != 0 ]; then
        echo "=== group $name FAILED (log build/ci/$name.log)"
        tail -n 40 "build/ci/$name.log"
        status=1
    fi
done
echo "ci: $([ $status -eq 0 ] && echo passed || echo failed)"
exit $status
