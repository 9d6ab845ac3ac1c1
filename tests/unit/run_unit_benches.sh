#!/usr/bin/env bash
# Build and run every unit testbench in Verilator; a bench that cannot be built or run counts as failed
set -u
cd "$(dirname "$0")/../.."

work=${1:-build/unit}
rtl=${RTL_DIR:-rtl}
limit=${UNIT_TIMEOUT:-900}
mkdir -p "$work"
passed=0
failed=0
failures=""

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "unit: $name passed"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        echo "unit: $name FAILED (log in $work/$name.log)"
        tail -n 15 "$work/$name.log" 2>/dev/null
    fi
}

# build(bench, extra sources): the bench's top module is its file name
build() {
    local bench=$1
    shift
    timeout "$limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O1 \
        --top-module "$bench" -Mdir "$work/$bench" -o sim -j 2 "tests/unit/$bench.v" "$rtl"/*.v models/*.v "$@"
}

# run(name, bench, verdict, plusargs): passes only when the last verdict line is the bench's PASS line
run() {
    local name=$1 bench=$2 verdict=$3
    shift 3
    timeout "$limit" "$work/$bench/sim" "$@" > "$work/$name.log" 2>&1
    local status=$?
    local last
    last=$(grep -E '^(PASS|FAIL) ' "$work/$name.log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "$verdict" ]; then
        echo "exit status $status, verdict '${last:-none}'" >> "$work/$name.log"
        return 1
    fi
}

# The clock generator instantiates kit cells
if ! sh scripts/cell_models.sh "$work/cells" > "$work/cells.log" 2>&1; then
    record cells 1
fi

for bench in toggle_handshake_tb sample_ingress_tb beam_sequencer_tb beam_sequencer_late_tb beam_sequencer_drift_tb \
    report_stream_tb clock_gen_tb timing_loop_tb; do
    extra=()
    [ "$bench" = clock_gen_tb ] && extra=("$work"/cells/*.v)
    if ! build "$bench" "${extra[@]}" > "$work/$bench.build.log" 2>&1; then
        cp "$work/$bench.build.log" "$work/$bench.log"
        record "$bench" 1
        [ "$bench" = timing_loop_tb ] && record timing_loop_tb_period 1
        if [ "$bench" = beam_sequencer_late_tb ]; then
            for name in n15 straddle straddle_n15 one_period; do record "beam_sequencer_late_tb_$name" 1; done
        fi
        if [ "$bench" = beam_sequencer_drift_tb ]; then
            for name in early early_later early_n15 long later; do record "beam_sequencer_drift_tb_$name" 1; done
        fi
        continue
    fi
    verdict="PASS ${bench%_tb}"
    case $bench in
        toggle_handshake_tb | sample_ingress_tb | clock_gen_tb) verdict="PASS $bench" ;;
    esac
    run "$bench" "$bench" "$verdict"
    record "$bench" $?

    # Early beams in n15, a beam straddling the boundary between one and two periods ahead in both rates, and a
    # beam served one period ahead
    if [ "$bench" = beam_sequencer_late_tb ]; then
        run beam_sequencer_late_tb_n15 beam_sequencer_late_tb "$verdict" +spacing=32
        record beam_sequencer_late_tb_n15 $?
        run beam_sequencer_late_tb_straddle beam_sequencer_late_tb "$verdict" +offset=199 +wobble=2
        record beam_sequencer_late_tb_straddle $?
        run beam_sequencer_late_tb_straddle_n15 beam_sequencer_late_tb "$verdict" +offset=200 +wobble=1 +spacing=32
        record beam_sequencer_late_tb_straddle_n15 $?
        run beam_sequencer_late_tb_one_period beam_sequencer_late_tb "$verdict" +offset=300
        record beam_sequencer_late_tb_one_period $?
    fi

    # A beam that crosses its window start moving earlier (the default run), beams about 110 samples into their
    # windows moving 3.5 samples per period either way in both rates, one moving earlier from 60 samples across the
    # window start over 30 windows, and one moving later across it
    if [ "$bench" = beam_sequencer_drift_tb ]; then
        run beam_sequencer_drift_tb_early beam_sequencer_drift_tb "$verdict" +offset=110 +move=-56 +windows=10
        record beam_sequencer_drift_tb_early $?
        run beam_sequencer_drift_tb_early_later beam_sequencer_drift_tb "$verdict" +offset=110 +move=56 +windows=10
        record beam_sequencer_drift_tb_early_later $?
        run beam_sequencer_drift_tb_early_n15 beam_sequencer_drift_tb "$verdict" +offset=110 +move=-112 +spacing=32 \
            +windows=10
        record beam_sequencer_drift_tb_early_n15 $?
        run beam_sequencer_drift_tb_long beam_sequencer_drift_tb "$verdict" +offset=60 +move=-43 +windows=30
        record beam_sequencer_drift_tb_long $?
        run beam_sequencer_drift_tb_later beam_sequencer_drift_tb "$verdict" +offset=-30 +move=43
        record beam_sequencer_drift_tb_later $?
    fi

    # Records that carry the predicted peak time, one SSB period of two frames after the measured one
    if [ "$bench" = timing_loop_tb ]; then
        run timing_loop_tb_period timing_loop_tb "$verdict" +period=2000000
        record timing_loop_tb_period $?
    fi
done

# The correlator against its bit-exact model
python3 tests/unit/pss_correlator/check_pss_correlator.py --work "$work/pss_correlator" > "$work/pss_correlator.log" 2>&1
status=$?
tail -n 1 "$work/pss_correlator.log" | grep -qx 'pss_correlator unit check: PASS' || status=1
record pss_correlator $status

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || echo "unit: failed:$failures"
[ "$failed" -eq 0 ]
