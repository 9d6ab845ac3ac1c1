#!/usr/bin/env bash
# The project's own checks on the finished layout, side by side; each is counted, and one that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
threads=${THREADS:-4}
logs=$build/checks
mkdir -p "$logs"

# Most checks hold an OpenROAD session on two threads or one simulator, so each job is counted as two threads.
jobs=$((threads > 3 ? threads / 2 : 1))
names=()

# check(name, command): one check, whose exit status is left beside its log
check() {
    local name=$1
    shift
    "$@" > "$logs/$name.log" 2>&1
    echo $? > "$logs/$name.status"
}

# start(names, function and arguments): run in the background once a job is free
start() {
    local name
    for name in $1; do
        names+=("$name")
        rm -f "$logs/$name.status"
    done
    shift
    while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    "$@" &
}

# Rate switch at SS and FF at both ends of the clk_pll transition range, and the core reset sweep at SS and FF.
# The check runs RATECHECK_JOBS simulations of its own and is counted here as one job.
echo "checks: running, $jobs at a time, logs in $logs"
start rate_switch check rate_switch env RATECHECK_DIR="$build/ratecheck" RATECHECK_JOBS=2 \
    bash scripts/rate_switch_checks.sh "$build/final/final.odb" "$build/final/final.spef"

# No unknown control output after reset: RTL, synthesized and final netlists
export RESETSIM_DIR=$build/resetsim SCANSIM_DIR=$build/scansim
start reset_rtl check reset_rtl bash scripts/reset_x_sim.sh rtl
start reset_synth check reset_synth bash scripts/reset_x_sim.sh "$build/synth/synth.v"
start reset_final check reset_final bash scripts/reset_x_sim.sh "$build/final/final.v"

# Scan shift through every chain of the final netlist
start scan_shift check scan_shift bash scripts/scan_shift_sim.sh "$build/final/final.v" "$build/gpl/scan_chains.rpt"

# Hand-off views: the abstract against the database, each SDC against sign-off's, each model against flat timing
views=$build/views
for corner in SS TT FF; do
    for mode in n30 n15 shift; do
        start "views_sdc_${mode}_$corner" check "views_sdc_${mode}_$corner" python3 scripts/check_views_sdc.py \
            --db "$build/final/final.odb" --spef "$views/wetzlar_otas_$corner.spef" \
            --sdc "$views/wetzlar_otas_${mode}_$corner.sdc" --mode $mode --corner $corner --work "$logs/views"
    done
    for mode in n30 n15; do
        start "views_liberty_${mode}_$corner" check "views_liberty_${mode}_$corner" python3 scripts/check_views_liberty.py \
            --db "$build/final/final.odb" --spef "$views/wetzlar_otas_$corner.spef" \
            --sdc "$views/wetzlar_otas_${mode}_$corner.sdc" --lib "$views/wetzlar_otas_${mode}_$corner.lib" \
            --early-lib "$views/wetzlar_otas_${mode}_${corner}_early.lib" --corner $corner --work "$logs/views"
    done
done
# The model check on copies of the n15 SS models without early arcs and without the report stream
start views_liberty_bad check views_liberty_bad bash tests/views/model_checks.sh "$build/final/final.odb" \
    "$views/wetzlar_otas_SS.spef" "$views/wetzlar_otas_n15_SS.sdc" "$views/wetzlar_otas_n15_SS.lib" \
    "$views/wetzlar_otas_n15_SS_early.lib" SS "$logs/views_bad"
start views_lef check views_lef env VIEWS_DB="$build/final/final.odb" VIEWS_LEF="$views/wetzlar_otas.lef" \
    openroad -no_init -exit scripts/check_views_lef.tcl

# Clock trees in every mode and corner
start clock_cts check clock_cts python3 scripts/check_clock.py "$build/cts"
start clock_final check clock_final python3 scripts/check_clock.py "$build/final"

# SLVT share and starting utilization
start layout check layout env LAYOUT_DB="$build/final/final.odb" FLOORPLAN_DB="$build/scan/scan.odb" \
    openroad -no_init -exit scripts/check_layout.tcl
start layout_utilization check layout_utilization bash tests/floorplan/utilization_checks.sh layout \
    "$build/scan/scan.odb" "$build/final/final.odb" "$build/checks/utilization"

wait

# Results in a fixed order; a check without a status did not finish
passed=0
failed=0
failures=""
for name in "${names[@]}"; do
    if [ "$(cat "$logs/$name.status" 2>/dev/null)" = 0 ]; then
        passed=$((passed + 1))
        echo "checks: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "checks: $name FAILED (log in $logs/$name.log)"
        tail -n 15 "$logs/$name.log" 2>/dev/null
    fi
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || echo "checks: failed:$failures"
[ "$failed" -eq 0 ]
