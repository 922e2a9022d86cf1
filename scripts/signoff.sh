#!/usr/bin/env bash
# Full sign-off of both revisions
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}

# The ECO partition's layout runs beside the base top's, on half the threads
side_threads=$(( threads / 2 > 2 ? threads / 2 : 2 ))
source scripts/steps.sh

logs=build/signoff-logs
mkdir -p "$logs"
rm -f "$logs"/*.status

# Run one step with its own log and keep its exit status
logged() {
    local name=$1
    shift
    echo "=== $name started, log $logs/$name.log"
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    echo "$status" > "$logs/$name.status"
    echo "=== $name ended with status $status after $((SECONDS - start)) s"
    return "$status"
}

run_make() {
    logged "$1" make THREADS="$threads" "${@:2}"
}

# Run the signoff command on a level; the verdict is the last line of the step's log
signed_off() {
    local name=$1
    local accepted=$2
    shift 2
    signoff "$@"
    local status=$?
    tail -n 1 "$logs/$name.log" | grep -Eq "SIGNOFF ($accepted)" && [ "$status" -eq 0 ]
}

# Sign off one level on the given cores, and record its figures in the run table
sign_off() {
    logged "$1" signed_off "$1" "PASS|OPEN" run "$2" -j "$4" --out "$3" --record
}

passed_step() {
    [ "$(cat "$logs/$1.status" 2>/dev/null)" = 0 ]
}

# Run the RTL checks beside the layout, since they need none
(
    run_make xprop check-xprop
    run_make review check-review
    run_make eco-revisions check-eco-revisions
) &
rtl_checks=$!

# Base partition to GDS and views, which every other level reads
run_make part-build tsched_part

# Build the base top beside the ECO partition once the base partition is done.
# Their detailed routing takes about 23 and 15 GB of the machine's 48 GB, so the
# partitions' sign-off runs wait for the ECO partition's routing to end. The two
# tops' sign-off runs then go side by side, since neither reads the other's
# report and each takes about an hour, most of it in the layout checks.
if passed_step part-build; then
    (
        run_make top-build tsched_top || exit 1
        run_make bumps check-bumps
        # The top's levels check reads the partition's report, so wait for it
        while [ ! -f "$logs/part-signoff.status" ]; do
            sleep 30
        done
        sign_off top-signoff signoff/tsched_top.toml build/signoff/tsched_top "$threads" &
        top_signoff=$!
        run_make scan-top check-scan-tsched_top
        run_make flat-timing check-flat-timing
        run_make flat-timing-faults check-flat-timing-faults
        run_make layout-figures check-layout-figures
        wait "$top_signoff"
    ) &
    base_top=$!
    (
        logged part-eco-build make THREADS="$side_threads" tsched_part_eco
        sign_off part-signoff signoff/tsched_part.toml build/signoff/tsched_part "$threads"
        run_make scan-part check-scan-tsched_part
        run_make scan-damaged check-scan-damaged
        run_make eco-room check-eco-room
        passed_step part-eco-build || exit 1
        sign_off part-eco-signoff signoff/tsched_part_eco.toml build/signoff/tsched_part_eco "$threads"
        run_make scan-part-eco check-scan-tsched_part_eco
        run_make xprop-eco check-xprop-eco
        # The ECO top is the frozen top merged with the ECO partition, so it waits
        # for the base top's layout; its levels check reads the ECO partition's report
        while [ ! -f "$logs/top-build.status" ]; do
            sleep 30
        done
        passed_step top-build || exit 1
        run_make top-eco-build tsched_top_eco || exit 1
        sign_off top-eco-signoff signoff/tsched_top_eco.toml build/signoff/tsched_top_eco "$side_threads" &
        eco_top_signoff=$!
        run_make scan-top-eco check-scan-tsched_top_eco
        wait "$eco_top_signoff"
    ) &
    eco_part=$!
    wait "$base_top" "$eco_part"
fi

# Write the hand-off views only from levels that were all built here, since
# make would otherwise start a missing level again
if passed_step top-build && passed_step top-eco-build; then
    run_make handoff handoff
fi
wait "$rtl_checks"

# Count every step; one that did not run because an earlier step failed counts as failed
for name in xprop review eco-revisions part-build top-build bumps top-signoff part-eco-build part-signoff \
    scan-part scan-damaged eco-room part-eco-signoff scan-part-eco xprop-eco top-eco-build top-eco-signoff \
    scan-top-eco scan-top flat-timing flat-timing-faults layout-figures handoff; do
    if passed_step "$name"; then
        passed=$((passed + 1))
        echo "=== step $name passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        if [ -f "$logs/$name.status" ]; then
            echo "=== step $name FAILED, see $logs/$name.log"
        else
            echo "=== step $name FAILED, it did not run"
        fi
    fi
done

finish signoff
