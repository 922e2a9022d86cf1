#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/checks/xprop
rtl_dir=rtl
bench_dir=tb
plusargs=""
partition=""
runs="reset_core reset_axi reset_axi_pending idle"
jobs=2
min_cycles=500
time_limit=900
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --rtl) rtl_dir=$2; shift 2 ;;
        --bench) bench_dir=$2; shift 2 ;;
        --plusargs) plusargs=$2; shift 2 ;;
        --partition) partition=$2; shift 2 ;;
        --runs) runs=$2; shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --time-limit) time_limit=$2; shift 2 ;;
        *) echo "usage: $0 [--out DIR] [--rtl DIR] [--bench DIR] [--plusargs 'ARGS'] [--partition NETLIST]"
           echo "       [--runs 'NAME ...'] [--jobs N] [--time-limit SECONDS]"
           exit 2 ;;
    esac
done

# Read sources and the clk period from the design description
mapfile -t design < <(python3 - "$rtl_dir" "$bench_dir" <<'PYTHON'
import json, sys
design = json.load(open("design.json"))
rtl_dir, bench_dir = sys.argv[1:3]


def moved(name, folder, target):
    return target + name[len(folder):] if name == folder or name.startswith(folder + "/") else name


print(" ".join(moved(name, "rtl", rtl_dir) for name in design["files"]))
print(" ".join(moved(name, "tb", bench_dir) for name in design["bench"]["files"]))
print(" ".join("-I" + moved(folder, "tb", bench_dir) for folder in design["bench"]["inc"]))
print(design["clocks"][0]["period_ns"])
PYTHON
)
if [ ${#design[@]} -ne 4 ]; then
    echo "XPROP FAIL: design.json could not be read"
    exit 1
fi
rtl_files=${design[0]}
bench_files=${design[1]}
includes=${design[2]}
period_ns=${design[3]}

mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/xprop.vvp "$out"/cells.v

# Take the bench's clock gate model, or with a partition netlist the kit's cell models
cell_models="$bench_dir/cells/ICGx1_ASAP7_75t_L.sv"
if [ -n "$partition" ]; then
    if [ ! -s "$partition" ]; then
        echo "XPROP FAIL: the partition netlist $partition does not exist"
        exit 1
    fi
    rtl_files=$(echo " $rtl_files " | sed "s# $rtl_dir/tsched_part.sv # #")
    echo "xprop: the partition netlist $partition replaces the partition's RTL"

    # Map the LVT and SLVT cells to the kit's RVT models, whose logic is the same.
    # Delay each flop's output by 20 ps, since the models have none: without it, a
    # flop on a deeper clock leaf would take the new value of one on a shallower leaf.
    # shellcheck disable=SC2086
    python3 - "$kit_cells" "$out/cells.v" "$partition" $rtl_files <<'PYTHON' || { echo "XPROP FAIL: no cell models"; exit 1; }
import glob, re, sys
kit, target = sys.argv[1:3]
used = set()
for path in sys.argv[3:]:
    used |= set(re.findall(r"^\s*(\w+)_ASAP7_75t_(?:L|SL)\s", open(path).read(), re.MULTILINE))
models = {}
for path in sorted(glob.glob(f"{kit}/asap7sc7p5t_*_RVT_*.v")):
    for name, body in re.findall(r"^module (\w+)_ASAP7_75t_R \((.*?)^endmodule", open(path).read(),
                                 re.MULTILINE | re.DOTALL):
        ports = [port.strip() for port in body.split(")", 1)[0].split(",")]
        outputs = set(re.findall(r"^\s*output (\w+);", body, re.MULTILINE))
        models[name] = (ports, outputs)
missing = sorted(used - set(models))
if not models or missing:
    sys.exit(f"xprop: the kit in {kit} has no model of {', '.join(missing) or 'any cell'}")
lines = ["`timescale 1ns/1ps", ""]
for name in sorted(used):
    ports, outputs = models[name]
    flop = name.startswith(("DFF", "SDF"))
    for flavour in ["L", "SL"]:
        lines.append(f"module {name}_ASAP7_75t_{flavour} ({', '.join(ports)});")
        lines += [f"  {'output' if port in outputs else 'input'} {port};" for port in ports]
        if flop:
            lines += [f"  wire {port}_model;" for port in ports if port in outputs]
        connections = ", ".join(f".{port}({port}_model)" if flop and port in outputs else f".{port}({port})"
                                for port in ports)
        lines.append(f"  {name}_ASAP7_75t_R model ({connections});")
        if flop:
            lines += [f"  assign #0.02 {port} = {port}_model;" for port in ports if port in outputs]
        lines += ["endmodule", ""]
open(target, "w").write("\n".join(lines))
print(f"xprop: {len(used)} cell types mapped to the kit's models in {kit}")
PYTHON
    cell_models="$out/cells.v $(echo "$kit_cells"/asap7sc7p5t_*_RVT_*.v) $partition"
fi

# Compile with the cell and macro models and the monitor as a second root
echo "xprop: compiling RTL from $rtl_dir and the bench from $bench_dir with Icarus ($(iverilog -V 2>&1 | head -n 1))"
# shellcheck disable=SC2086
iverilog -g2012 -o "$out/xprop.vvp" -s tsched_tb -s tsched_xprop_monitor $includes -I "$rtl_dir" \
    $cell_models "$bench_dir"/macros/*.sv $rtl_files $bench_files "$bench_dir/tsched_xprop_monitor.sv" \
    > "$out/compile.log" 2>&1
status=$?

# Fail on any error or unsupported construct
# Icarus notes that a constant select widens an always_comb's event list, which changes no result, so those
# notes are dropped. It also cannot read the ifnone paths of the specify blocks in the kit's flop models,
# which it leaves out, since no timing is simulated here.
problems=$(grep -v -e 'constant selects in always_\* processes' \
    -e "^$kit_cells/[^:]*:[0-9]*: sorry: ifnone with an edge-sensitive path is not supported\.$" "$out/compile.log" \
    | grep -Ei 'error|sorry' | sort -u -V)
if [ -n "$problems" ]; then
    echo "$problems" | head -n 40
fi
if [ $status -ne 0 ] || [ -n "$problems" ] || [ ! -s "$out/xprop.vvp" ]; then
    echo "XPROP FAIL: Icarus could not compile the design and bench (see $out/compile.log)"
    exit 1
fi

# Run each bench run in its own process, at most jobs at a time
echo "xprop: running $runs at $period_ns ns${plusargs:+ with $plusargs}, $jobs at a time"
running=0
for run in $runs; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    (
        # shellcheck disable=SC2086
        timeout "$time_limit" vvp -n "$out/xprop.vvp" +test="$run" $plusargs +period_ns="$period_ns" \
            > "$out/$run.log" 2>&1
        echo $? > "$out/$run.status"
    ) &
    running=$((running + 1))
done
wait

# Judge each run by its exit status, the bench verdict and the monitor's count
failed=0
for run in $runs; do
    log=$out/$run.log
    status=$(cat "$out/$run.status" 2>/dev/null || echo missing)
    cycles=$(sed -n 's/^XPROP PASS: \([0-9]*\) cycles$/\1/p' "$log" | tail -n 1)
    last=$(grep -v -e '^xprop: ' -e '^XPROP ' -e ': \$finish called at ' "$log" | tail -n 1)
    if grep -q '^XPROP FAIL' "$log"; then
        grep '^XPROP FAIL' "$log" | head -n 4
        echo "xprop: $run FAILED (see $log)"
        failed=1
    elif [ "$status" != 0 ]; then
        tail -n 4 "$log"
        echo "xprop: $run FAILED, vvp ended with status $status (see $log)"
        failed=1
    elif grep -q -e 'BENCH FAIL' -e '^ERROR' "$log" || [ "$last" != "BENCH PASS" ]; then
        grep -E 'BENCH FAIL|error|ERROR' "$log" | head -n 4
        echo "xprop: $run FAILED, the bench did not end with BENCH PASS (see $log)"
        failed=1
    elif [ -z "$cycles" ] || [ "$cycles" -lt "$min_cycles" ]; then
        echo "xprop: $run FAILED, ${cycles:-no} cycles checked, at least $min_cycles needed"
        failed=1
    else
        echo "xprop: $run passed, $cycles cycles checked with every control output known"
    fi
done

if [ $failed -ne 0 ]; then
    echo "XPROP FAIL"
    exit 1
fi
echo "XPROP PASS"
