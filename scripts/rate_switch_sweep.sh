#!/bin/sh
# Rate switch with the core reset at each of the 19 points of a clk_div2 period, SWEEP_GROUP points a simulation
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST SDF max|min" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
base=${SWEEP_DIR:-$root/build/ratesweep}
jobs=${SWEEP_JOBS:-4}
group=${SWEEP_GROUP:-1}
points=19
case $group in
    ''|*[!0-9]*|0) echo "rate_switch_sweep: FAIL (SWEEP_GROUP must be a positive count)"; exit 2 ;;
esac
runs=$(((points + group - 1) / group))
mkdir -p "$base"

# Every point adds about 1 us of simulated time after the rate switch, so the time limit grows with the group.
limit=${RATESIM_TIMEOUT:-$((900 + 300 * (group - 1)))}

# Runs side by side, each in its own folder
rm -f "$base"/run_*.log "$base"/run_*.status
seq 0 $((runs - 1)) | xargs -P "$jobs" -I{} sh -c '
    first=$(($2 * $6))
    count=$(($7 - first < $6 ? $7 - first : $6))
    RATESIM_DIR="$1/run_$2" RATESIM_TIMEOUT=$8 RATESIM_ARGS="+reset_first=$first +reset_count=$count" \
        sh "$0/scripts/rate_switch_sim.sh" "$3" "$4" "$5" > "$1/run_$2.log" 2>&1
    echo $? > "$1/run_$2.status"' \
    "$root" "$base" {} "$1" "$2" "$3" "$group" "$points" "$limit"

# A run passes on exit status 0 and a last verdict line of PASS, because the bench's PASS comes before the
# simulation script's own checks.
failed=0
for run in $(seq 0 $((runs - 1))); do
    log="$base/run_$run.log"
    first=$((run * group))
    last=$((first + group - 1 < points - 1 ? first + group - 1 : points - 1))
    verdict=$(grep "^rate_switch: " "$log" 2>/dev/null | tail -n 1)
    status=$(cat "$base/run_$run.status" 2>/dev/null)
    if [ "$status" != 0 ]; then
        verdict="rate_switch: FAIL (exit ${status:-unknown}, last verdict ${verdict:-none})"
    fi
    phases=$(grep -m1 "^phases:" "$log" 2>/dev/null)
    printf 'run %d  points %d to %d  %s  %s\n' "$run" "$first" "$last" "${verdict:-rate_switch: FAIL (no result)}" \
        "${phases:-no phases}"
    case "$verdict" in
        "rate_switch: PASS"*) ;;
        *) failed=$((failed + 1)) ;;
    esac
done

# Each point is judged on its own line.
bad_points=0
for point in $(seq 0 $((points - 1))); do
    log="$base/run_$((point / group)).log"
    offset=$((point / 10)).$((point % 10))
    reset=$(grep -m1 "^reset point $offset ns: " "$log" 2>/dev/null | sed 's/^reset point [0-9.]* ns: //')
    printf 'point %2d  offset %4d ps  %s\n' "$point" $((point * 100)) "${reset:-no reset result}"
    case "$reset" in
        clean,*) ;;
        *) bad_points=$((bad_points + 1)) ;;
    esac
done

if [ "$failed" -ne 0 ] || [ "$bad_points" -ne 0 ]; then
    echo "rate_switch_sweep: FAIL ($bad_points of $points points not clean, $failed of $runs runs failed)"
    exit 1
fi
echo "rate_switch_sweep: PASS ($points points in $runs runs)"
