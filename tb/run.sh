#!/usr/bin/env bash
# Builds the top-level testbench in build/tb and runs it once for each run, or for the runs named.
# usage: tb/run.sh [--no-build] [RUN ...]   (RUN is the test name, for example workload)
set -u
cd "$(dirname "$0")/.."

build=build/tb
mkdir -p "$build"

# sources and runs come from design.json where it lists them
mapfile -t rtl < <(python3 - <<'EOF'
import glob, json, os
files = []
if os.path.exists("design.json"):
    files = json.load(open("design.json")).get("files") or []
if not files:
    files = sorted(glob.glob("rtl/cells/*.sv")) + sorted(glob.glob("rtl/*.sv"))
# simulation models of the kit cells and macros, which synthesis never reads
models = sorted(glob.glob("rtl/macros/*.sv"))
print("\n".join(models + [path for path in files if path not in models]))
EOF
)
mapfile -t runs < <(python3 - <<'EOF'
import json, os
runs = []
if os.path.exists("design.json"):
    runs = ((json.load(open("design.json")).get("bench") or {}).get("plusargs")) or []
if not runs:
    runs = ["+test=workload", "+test=store", "+test=credit", "+test=link", "+test=receive", "+test=apb",
            "+test=reset_core", "+test=reset_net", "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
            "+test=reset_sweep", "+test=test_mode", "+test=reset_split +reset_lag +verilator+error+limit+50"]
print("\n".join(runs))
EOF
)

if [ "${1:-}" = "--no-build" ]; then
    shift
else
    echo "building the bench"
    # The design's assertions run here as in the sign-off build. RESET_SPLIT adds the model of the reset
    # synchronizers, which forces ports inside the design and so stays out of the sign-off build.
    if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -DRESET_SPLIT \
            -Itb --top-module rosario_ami_tb --Mdir "$build/obj" -o bench \
            "${rtl[@]}" tb/rosario_ami_tb.sv > "$build/build.log" 2>&1; then
        grep -m 5 "%Error" "$build/build.log"
        echo "the bench does not build; see $build/build.log"
        exit 1
    fi
fi

failed=0
total=0
for run in "${runs[@]}"; do
    test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$run")
    if [ $# -gt 0 ] && ! printf '%s\n' "$@" | grep -qx "$test"; then
        continue
    fi
    name=$(sed 's/^+//; s/ +/,/g' <<< "$run")
    log="$build/run.$test.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+seed+1 $run +period_ns=1.25 > "$log" 2>&1
    code=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    last=$(grep -v -E '^(FIGURE |- |$)' "$log" | tail -n 1)
    if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E "BENCH FAIL|%Error|%Fatal" "$log"; then
        verdict=PASS
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-60s %s %6.1f s\n' "$name" "$verdict" "$seconds"
    if [ $verdict = FAIL ]; then
        grep -m 6 -E "^ERROR|BENCH FAIL|%Error" "$log" | sed 's/^/    /'
    fi
done
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"
[ $failed -eq 0 ]
