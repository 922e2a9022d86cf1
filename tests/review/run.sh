#!/usr/bin/env bash
# Directed review benches
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/review
rtl_dir=rtl
benches="late_order late_join grant_order table_read reset_request"

# These show open design review cases and fail until those are fixed
listed_misses="late_join"

while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        -*) echo "usage: $0 [--out DIR] [--rtl DIR] [BENCH ...]"; exit 2 ;;
        *) benches="$*"; break ;;
    esac
done
mkdir -p "$out"

# Read the source lists of the partition and the top
sources() {
    python3 - "$1" "$rtl_dir" <<'EOF'
import json, sys
rtl_dir = sys.argv[2]
files = json.load(open(sys.argv[1]))["files"]
print(" ".join(rtl_dir + name[len("rtl"):] if name.startswith("rtl/") else name for name in files))
EOF
}

part_files=$(sources designs/tsched_part.json) || exit 1
top_files=$(sources design.json) || exit 1

failed=0
for bench in $benches; do
    case $bench in
        late_order|late_join) files=$part_files ;;
        grant_order|table_read|reset_request) files=$top_files ;;
        *) echo "review: no bench named $bench"; exit 2 ;;
    esac

    # Compile with the cell and SRAM models
    echo "review: compiling $bench from $rtl_dir"
    # shellcheck disable=SC2086
    iverilog -g2012 -o "$out/$bench.vvp" -s "${bench}_tb" -I tests/review -I "$rtl_dir" \
        tb/cells/ICGx1_ASAP7_75t_L.sv tb/macros/*.sv $files "tests/review/${bench}_tb.sv" \
        > "$out/$bench.compile.log" 2>&1
    status=$?
    problems=$(grep -v 'constant selects in always_\* processes' "$out/$bench.compile.log" | grep -Ei 'error|sorry')
    if [ $status -ne 0 ] || [ -n "$problems" ]; then
        echo "$problems" | head -n 20
        echo "review: $bench FAIL (did not compile, see $out/$bench.compile.log)"
        failed=1
        continue
    fi

    # Run and take the verdict from the last line the bench prints
    echo "review: running $bench"
    timeout 300 vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
    grep "^$bench: " "$out/$bench.log" | sed 's/^/  /'
    verdict=$(grep -E "^$bench: (PASS|FAIL)$" "$out/$bench.log" | tail -n 1 | sed "s/^$bench: //")
    if [ "$verdict" = "PASS" ]; then
        echo "review: $bench PASS"
    else
        failed=1
        if [[ " $listed_misses " == *" $bench "* ]]; then
            echo "review: $bench FAIL (listed miss of the design review)"
        else
            echo "review: $bench FAIL"
        fi
    fi
done

exit $failed
