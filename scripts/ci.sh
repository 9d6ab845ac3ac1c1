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

# Thread counts are pinned. The function checks (bench, coverage and mutants) are the longest branch, so from 12
# threads up they take all but four jobs, and the flow through global placement and the early sign-off of the placed
# database four each, one after the other; below 12, the function checks take up to six jobs and the early sign-off
# what the flow leaves. The arming guard's build takes two threads, the unit benches and the cases one each; they
# end within the first minutes.
if [ "$threads" -ge 12 ]; then
    function_jobs=$((threads - 4))
    early_jobs=4
else
    function_jobs=$((threads > 6 ? 6 : threads))
    early_jobs=$((threads > 4 ? threads - 4 : 1))
fi

# Function checks with coverage
signoff run signoff/wetzlar_otas.toml --only lock,design,bench,coverage,mutants --out "$build/signoff/ci_function" \
    -j $function_jobs > "$logs/function.log" 2>&1 &
function_job=$!

# Generated cases match their generator
python3 model/gen_cases.py --check > "$logs/cases.log" 2>&1 &
cases_job=$!

# Unit testbenches
bash tests/unit/run_unit_benches.sh "$build/unit" > "$logs/unit.log" 2>&1 &
unit_job=$!

# The testbench's arming guard, silent on a good run and firing on a bad one
BUILD_DIR="$build" bash scripts/arming_guard_check.sh > "$logs/arming_guard.log" 2>&1 &
guard_job=$!

# The flow through global placement, then its checks beside the early sign-off of the placed database
make gpl BUILD_DIR="$build" THREADS=4 > "$logs/flow.log" 2>&1
gpl_status=$?
if [ $gpl_status -eq 0 ]; then
    signoff run signoff/wetzlar_otas.toml --early "$build/gpl/gpl.odb" --out "$build/signoff/ci_early" \
        -j $early_jobs > "$logs/early.log" 2>&1 &
    early_job=$!
    make ci-flow BUILD_DIR="$build" THREADS=4 >> "$logs/flow.log" 2>&1
    flow_status=$?
    wait $early_job
    early_status=$?
else
    flow_status=$gpl_status
    echo "the flow failed, so the early sign-off cannot run" > "$logs/early.log"
    early_status=1
fi

wait $cases_job
record cases $?
wait $unit_job
record unit $?
wait $guard_job
record arming_guard $?
wait $function_job
record function $?
record flow $flow_status
record early $early_status

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
