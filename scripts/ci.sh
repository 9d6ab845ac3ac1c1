#!/usr/bin/env bash
# Continuous integration checks, each counted; a check that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
build=${BUILD_DIR:-build}
logs=$build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "ci: $name FAILED (log in $logs/$name.log)"
        tail -n 25 "$logs/$name.log"
    fi
}

# Generated cases match their generator
python3 model/gen_cases.py --check > "$logs/cases.log" 2>&1
record cases $?

# The testbench's arming guard, silent on a good run and firing on a bad one
BUILD_DIR="$build" bash scripts/arming_guard_check.sh > "$logs/arming_guard.log" 2>&1
record arming_guard $?

# Function checks with coverage and the flow through global placement side by side
signoff run signoff/wetzlar_otas.toml --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_function" \
    -j $((threads > 6 ? 6 : threads)) > "$logs/function.log" 2>&1 &
function_job=$!
make ci-flow BUILD_DIR="$build" THREADS=4 > "$logs/flow.log" 2>&1
flow_status=$?
wait $function_job
record function $?
record flow $flow_status

# Constraints and taps on the placed database (ci-flow has held it to the floorplan and scan targets)
if [ $flow_status -eq 0 ]; then
    signoff run signoff/wetzlar_otas.toml --early "$build/gpl/gpl.odb" --out "$build/signoff/ci_early" \
        -j "$threads" > "$logs/early.log" 2>&1
    record early $?
else
    echo "the flow failed, so the early sign-off cannot run" > "$logs/early.log"
    record early 1
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
