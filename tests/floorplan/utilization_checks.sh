#!/usr/bin/env bash
# The utilization tests of the floorplan and layout checks on floorplan copies at 54.26% and 52.2%, each of which
# must fail. Usage: tests/floorplan/utilization_checks.sh floorplan|layout FLOORPLAN_DB PLACED_OR_LAYOUT_DB OUT_DIR
set -u
cd "$(dirname "$0")/../.."

check=$1
floorplan_db=$2
other_db=$3
out=$4
mkdir -p "$out"
for file in "$floorplan_db" "$other_db"; do
    [ -f "$file" ] || { echo "utilization_checks: FAIL ($file missing)"; exit 1; }
done
case $check in
    floorplan) script=scripts/check_floorplan.tcl; other=PLACED_DB ;;
    layout) script=scripts/check_layout.tcl; other=LAYOUT_DB ;;
    *) echo "utilization_checks: FAIL (unknown check $check)"; exit 1 ;;
esac

status=0
for target in 0.5426 0.522; do
    bad=$out/floorplan_$target.odb
    if ! UTILIZATION_DB=$floorplan_db UTILIZATION_TARGET=$target UTILIZATION_OUT=$bad \
            openroad -no_init -exit tests/floorplan/set_utilization.tcl > "$out/set_$target.log" 2>&1 \
            || [ ! -s "$bad" ]; then
        echo "utilization_checks: FAIL (no copy at $target, log in $out/set_$target.log)"
        status=1
        continue
    fi
    env FLOORPLAN_DB="$bad" $other="$other_db" openroad -no_init -exit $script > "$out/${check}_$target.log" 2>&1
    result=$?
    line=$(grep -m1 "^check_$check FAIL starting utilization" "$out/${check}_$target.log")
    if [ $result -ne 0 ] && [ -n "$line" ]; then
        echo "utilization_checks: $check fails as it must at $target: ${line#check_$check FAIL }"
    else
        echo "utilization_checks: FAIL (check_$check at $target exited $result without a utilization failure)"
        status=1
    fi
done
[ $status -eq 0 ] && echo "utilization_checks: $check passed" || echo "utilization_checks: $check FAILED"
exit $status
