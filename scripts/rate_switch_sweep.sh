#!/bin/sh
# Rate switch with the core reset at each of the 19 points of a clk_div2 period, one simulation a point
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 NETLIST SDF max|min" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
base=${SWEEP_DIR:-$root/build/ratesweep}
jobs=${SWEEP_JOBS:-4}
points=19
mkdir -p "$base"

# Points run side by side, each in its own folder
seq 0 $((points - 1)) | xargs -P "$jobs" -I{} sh -c \
    'RATESIM_DIR="$1/point_$2" RATESIM_ARGS="+reset_first=$2 +reset_count=1" \
        sh "$0/scripts/rate_switch_sim.sh" "$3" "$4" "$5" > "$1/point_$2.log" 2>&1' \
    "$root" "$base" {} "$1" "$2" "$3"

failed=0
for point in $(seq 0 $((points - 1))); do
    log="$base/point_$point.log"
    verdict=$(grep -m1 "^rate_switch: " "$log" 2>/dev/null)
    phases=$(grep -m1 "^phases:" "$log" 2>/dev/null)
    reset=$(grep -m1 "^check core reset:" "$log" 2>/dev/null)
    printf 'point %2d  offset %3d ps  %s  %s  %s\n' "$point" $((point * 100)) "${verdict:-rate_switch: FAIL (no result)}" \
        "${phases:-no phases}" "${reset:-no reset check}"
    case "$verdict" in
        "rate_switch: PASS") ;;
        *) failed=$((failed + 1)) ;;
    esac
done

if [ "$failed" -ne 0 ]; then
    echo "rate_switch_sweep: FAIL ($failed of $points points)"
    exit 1
fi
echo "rate_switch_sweep: PASS ($points points)"
