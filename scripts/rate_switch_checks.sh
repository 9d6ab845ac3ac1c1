#!/usr/bin/env bash
# Rate switch at SS and FF at both ends of the clk_pll transition range, and the core reset sweep at SS and FF
set -u
cd "$(dirname "$0")/.."

reuse=0
if [ "${1:-}" = --reuse ]; then
    reuse=1
    shift
fi
if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 [--reuse] DATABASE [SPEF]" >&2
    exit 2
fi
database=$1
spef=${2:-}
out=${RATECHECK_DIR:-build/ratecheck}
jobs=${RATECHECK_JOBS:-4}

stop() {
    echo "rate_switch_checks: FAIL ($1)"
    exit 1
}

for file in "$database" ${spef:+"$spef"}; do
    [ -f "$file" ] || stop "missing $file"
done
case $jobs in
    ''|*[!0-9]*|0) stop "RATECHECK_JOBS must be a positive count" ;;
esac
mkdir -p "$out"
database=$(realpath "$database")
if [ -n "$spef" ]; then
    spef=$(realpath "$spef")
    parasitics="spef $spef"
else
    parasitics=placement
fi

# Ends of the clk_pll transition range at the pin (integration notes, section Clocks). The sign-off SDC keeps the
# specification's BUFx2 port driver on clk_pll, so each end is set here as an ideal ramp.
smallest=8
largest=14
runs="ss_$smallest ss_$largest ff_$smallest ff_$largest"
echo "rate_switch_checks: $database, parasitics $parasitics, clk_pll transition $smallest and $largest ps," \
    "$jobs jobs, output in $out"

# Command in the background once fewer than $jobs are running
run() {
    while [ "$(jobs -pr | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    "$@" &
}

# SDFs
# With --reuse an SDF is kept when its delays.info names this database, corner, parasitics and transition and it
# is newer than the database and the SPEF.
write_sdf() {
    local name=$1 corner=${1%_*} transition=${1#*_}
    local dir=$out/$name
    local expected="database $database
corner ${corner^^}
parasitics $parasitics
clk_pll_transition $transition ps
n30_path mux A to Y arcs and A wires without the side arcs"
    if [ $reuse = 1 ] && [ "$(cat "$dir/delays.info" 2>/dev/null)" = "$expected" ] &&
            [ "$dir/delays.sdf" -nt "$database" ] && { [ -z "$spef" ] || [ "$dir/delays.sdf" -nt "$spef" ]; }; then
        echo "reused" > "$dir/sdf.status"
        return
    fi
    rm -rf "$dir"
    mkdir -p "$dir"
    env SDF_DB="$database" SDF_SPEF="$spef" SDF_CORNER="$corner" SDF_PLL_TRANSITION="$transition" SDF_DIR="$dir" \
        THREADS=1 openroad -no_init -exit scripts/write_sdf.tcl > "$dir/sdf.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] || [ "$(cat "$dir/delays.info" 2>/dev/null)" != "$expected" ]; then
        echo "failed (exit $status)" > "$dir/sdf.status"
    else
        echo "written" > "$dir/sdf.status"
    fi
}
for name in $runs; do
    run write_sdf "$name"
done
wait

sdf_failed=0
for name in $runs; do
    status=$(cat "$out/$name/sdf.status" 2>/dev/null)
    case $status in
        written|reused) ;;
        *) sdf_failed=$((sdf_failed + 1)) ;;
    esac
    echo "sdf $name: ${status:-no status}, $out/$name/delays.sdf"
done
[ $sdf_failed -eq 0 ] || stop "$sdf_failed of 4 SDFs not written, see sdf.log in their folders"

# Simulations
# SS is simulated on its max column and FF on its min column. The sweeps take the SS SDF at the largest
# transition and the FF one at the smallest, which are the slowest and the fastest generator.
column() {
    case $1 in
        ss_*) echo max ;;
        *) echo min ;;
    esac
}
# The 900 s default limit of one run is too short on a loaded machine.
phase_run() {
    local dir=$out/$1
    RATESIM_DIR="$dir/run" RATESIM_TIMEOUT=${RATESIM_TIMEOUT:-1800} bash scripts/rate_switch_sim.sh \
        "$dir/netlist.v" "$dir/delays.sdf" "$(column "$1")" > "$dir/sim.log" 2>&1
    echo $? > "$dir/sim.status"
}
sweep_run() {
    local dir=$out/$1 corner=${1%_*}
    SWEEP_DIR="$out/sweep_$corner" SWEEP_JOBS=$sweep_jobs SWEEP_GROUP=$group bash scripts/rate_switch_sweep.sh \
        "$dir/netlist.v" "$dir/delays.sdf" "$(column "$1")" > "$out/sweep_$corner.log" 2>&1
    echo $? > "$out/sweep_$corner.status"
}
for name in $runs; do
    rm -rf "$out/$name/run" "$out/$name/sim.log" "$out/$name/sim.status"
    run phase_run "$name"
done
wait

# Both sweeps share the jobs, and each job takes a share of the 19 points in one simulation, because the rate
# switch ahead of the first point costs several times what a point costs.
sweep_jobs=$((jobs > 1 ? jobs / 2 : 1))
group=${RATECHECK_GROUP:-$(((19 + sweep_jobs - 1) / sweep_jobs))}
rm -rf "$out"/sweep_ss* "$out"/sweep_ff*
if [ "$jobs" -gt 1 ]; then
    sweep_run "ss_$largest" &
    sweep_run "ff_$smallest" &
    wait
else
    sweep_run "ss_$largest"
    sweep_run "ff_$smallest"
fi

# Summary
# A run passes on exit status 0 and a last verdict line of PASS. The bench's own PASS comes before the script's
# checks of the SDF reader, so the first verdict line is not enough.
failed=0
for name in $runs; do
    log=$out/$name/sim.log
    verdict=$(grep "^rate_switch: \(PASS\|FAIL\)" "$log" 2>/dev/null | tail -n 1)
    status=$(cat "$out/$name/sim.status" 2>/dev/null)
    [ "$status" = 0 ] || verdict="rate_switch: FAIL (exit ${status:-unknown}, last verdict ${verdict:-none})"
    phases=$(grep -m1 "^phases:" "$log" 2>/dev/null | sed 's/^phases: //')
    samples=$(grep -m1 "^check samples:" "$log" 2>/dev/null | sed 's/^check samples: //')
    frames=$(grep -m1 "^check frame timer:" "$log" 2>/dev/null | sed 's/^check frame timer: //')
    reset=$(grep -m1 "^check core reset:" "$log" 2>/dev/null | sed 's/^check core reset: //')
    echo "rate switch $name ($(column "$name")): ${verdict:-rate_switch: FAIL (no verdict)}; ${phases:-no phases};" \
        "samples ${samples:-no check}; frames ${frames:-no check}; reset ${reset:-no check}"
    case $verdict in
        "rate_switch: PASS"*) ;;
        *) failed=$((failed + 1)) ;;
    esac
done
for corner in ss ff; do
    log=$out/sweep_$corner.log
    [ -f "$log" ] && grep -E "^(run|point) " "$log" | sed "s/^/sweep ${corner^^} /"
    verdict=$(grep "^rate_switch_sweep: \(PASS\|FAIL\)" "$log" 2>/dev/null | tail -n 1)
    status=$(cat "$out/sweep_$corner.status" 2>/dev/null)
    [ "$status" = 0 ] || verdict="rate_switch_sweep: FAIL (exit ${status:-unknown}, last verdict ${verdict:-none})"
    echo "reset sweep ${corner^^}: ${verdict:-rate_switch_sweep: FAIL (no verdict)}"
    case $verdict in
        "rate_switch_sweep: PASS"*) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

if [ $failed -ne 0 ]; then
    stop "$failed of 6 runs"
fi
echo "rate_switch_checks: PASS (4 rate switches, 2 sweeps)"
