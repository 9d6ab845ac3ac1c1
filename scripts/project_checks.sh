#!/usr/bin/env bash
# The project's own checks on the finished layout; each is counted, and one that cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build}
threads=${THREADS:-4}
logs=$build/checks
mkdir -p "$logs"
passed=0
failed=0

run_check() {
    local name=$1
    shift
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "checks: $name passed"
    else
        failed=$((failed + 1))
        echo "checks: $name FAILED (log in $logs/$name.log)"
        tail -n 15 "$logs/$name.log"
    fi
}


# Clock trees in every mode and corner
run_check clock_cts python3 scripts/check_clock.py "$build/cts"
run_check clock_final python3 scripts/check_clock.py "$build/final"

# SLVT share and starting utilization
run_check layout env LAYOUT_DB="$build/final/final.odb" FLOORPLAN_DB="$build/scan/scan.odb" \
    openroad -no_init -exit scripts/check_layout.tcl

# Scan shift through every chain of the final netlist
run_check scan_shift bash scripts/scan_shift_sim.sh "$build/final/final.v" "$build/gpl/scan_chains.rpt"

# No unknown control output after reset: RTL, synthesized and final netlists
run_check reset_rtl bash scripts/reset_x_sim.sh rtl
run_check reset_synth bash scripts/reset_x_sim.sh "$build/synth/synth.v"
run_check reset_final bash scripts/reset_x_sim.sh "$build/final/final.v"

# Rate switch on the routed netlist with its extracted delays, at SS and FF
for corner in ss ff; do
    column=$([ "$corner" = ss ] && echo max || echo min)
    run_check "rate_switch_sdf_$corner" env SDF_DB="$build/final/final.odb" SDF_SPEF="$build/final/final.spef" \
        SDF_CORNER=$corner SDF_DIR="$build/ratesim/$corner" THREADS=2 openroad -no_init -exit scripts/write_sdf.tcl
    run_check "rate_switch_$corner" env RATESIM_DIR="$build/ratesim/$corner/run" bash scripts/rate_switch_sim.sh \
        "$build/ratesim/$corner/netlist.v" "$build/ratesim/$corner/delays.sdf" $column
done

# Hand-off views: the abstract against the database, each SDC against sign-off's, each model against flat timing
views=$build/views
run_check views_lef env VIEWS_DB="$build/final/final.odb" VIEWS_LEF="$views/wetzlar_otas.lef" \
    openroad -no_init -exit scripts/check_views_lef.tcl
for corner in SS TT FF; do
    for mode in n30 n15 shift; do
        run_check "views_sdc_${mode}_$corner" python3 scripts/check_views_sdc.py --db "$build/final/final.odb" \
            --spef "$views/wetzlar_otas_$corner.spef" --sdc "$views/wetzlar_otas_${mode}_$corner.sdc" \
            --mode $mode --corner $corner --work "$logs/views"
    done
    for mode in n30 n15; do
        run_check "views_liberty_${mode}_$corner" python3 scripts/check_views_liberty.py --db "$build/final/final.odb" \
            --spef "$views/wetzlar_otas_$corner.spef" --sdc "$views/wetzlar_otas_${mode}_$corner.sdc" \
            --lib "$views/wetzlar_otas_${mode}_$corner.lib" --corner $corner --work "$logs/views"
    done
done

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
