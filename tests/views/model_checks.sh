#!/usr/bin/env bash
# The timing model check on two bad copies of a model pair, each of which must fail: the late model given as the
# early one, and both models without the report stream and clk_core_out.
# Usage: tests/views/model_checks.sh DB SPEF SDC LATE_LIB EARLY_LIB CORNER WORK
set -u
cd "$(dirname "$0")/../.."

db=$1
spef=$2
sdc=$3
late=$4
early=$5
corner=$6
work=$7
name=$(basename "$late")
for file in "$db" "$spef" "$sdc" "$late" "$early"; do
    [ -f "$file" ] || { echo "model_checks: FAIL ($file missing)"; exit 1; }
done
mkdir -p "$work/no_early" "$work/no_report"

# No early arcs: the late model twice
cp "$late" "$work/no_early/$name"
cp "$late" "$work/no_early/early_$name"

# No report stream: both models stripped
python3 tests/views/strip_model.py "$late" "$work/no_report/$name" 'report_.*|clk_core_out' > "$work/no_report.log" 2>&1 &&
    python3 tests/views/strip_model.py "$early" "$work/no_report/early_$name" 'report_.*|clk_core_out' \
    >> "$work/no_report.log" 2>&1 || { echo "model_checks: FAIL (no stripped copy, log in $work/no_report.log)"; exit 1; }

status=0
reuse=
for case in no_early no_report; do
    case $case in
        no_early) expected="FAIL early output arc" ;;
        no_report) expected="is missing from the model" ;;
    esac
    python3 scripts/check_views_liberty.py --db "$db" --spef "$spef" --sdc "$sdc" --lib "$work/$case/$name" \
        --early-lib "$work/$case/early_$name" --corner "$corner" --work "$work" $reuse >> "$work/$case.log" 2>&1
    result=$?
    if [ $result -ne 0 ] && grep -q "$expected" "$work/$case.log" && grep -q "^check_views_liberty: FAILED" "$work/$case.log"; then
        echo "model_checks: the check fails as it must on the $case copy: $(grep -m1 "$expected" "$work/$case.log")"
        reuse=--reuse
    else
        echo "model_checks: FAIL (the check exited $result on the $case copy, log in $work/$case.log)"
        status=1
    fi
done
[ $status -eq 0 ] && echo "model_checks: passed" || echo "model_checks: FAILED"
exit $status
