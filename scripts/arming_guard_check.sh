#!/bin/sh
# Testbench arming guard: silent on a good run, fires when clk_core gives too few edges in the power-up reset
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-build}
case $build in /*) ;; *) build="$root/$build" ;; esac
out="$build/arming"
guard="monitors not armed by the reset of their domain"

fail() {
    echo "arming_guard: FAIL ($*)"
    exit 1
}

for tool in verilator make timeout; do
    command -v "$tool" > /dev/null 2>&1 || fail "$tool not found"
done
for file in tb/wetzlar_otas_tb.v scripts/cell_models.sh rtl/wetzlar_otas.v; do
    [ -f "$root/$file" ] || fail "$file missing"
done
cd "$root" || fail "cannot enter $root"
mkdir -p "$out" || fail "cannot create $out"

# Build, again whenever the bench, the RTL or a macro model is newer than the binary
binary="$out/obj/tb"
if [ ! -x "$binary" ] || [ -n "$(find tb rtl models -name '*.v' -newer "$binary")" ]; then
    rm -f "$binary"
    sh scripts/cell_models.sh "$out/cells" || fail "cell models could not be copied"
    # The runs are short, so we compile without optimisation to keep the build well inside the time limit.
    timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module wetzlar_otas_tb -Mdir "$out/obj" -o tb -j 2 \
        --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        tb/wetzlar_otas_tb.v rtl/*.v models/*.v "$out"/cells/*.v > "$out/build.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "build timed out after 600 s"
    [ $status -eq 0 ] && [ -x "$binary" ] || fail "compile error, see $out/build.log"
fi

# ring_errors is the shortest run and starts with reset_all
run() {
    timeout 600 "$binary" +test=ring_errors "$@" > "$out/$name.log" 2>&1
    status=$?
    [ $status -eq 124 ] && fail "$name run timed out after 600 s"
    [ $status -eq 0 ] || fail "$name run crashed, see $out/$name.log"
    grep -q -e "^BENCH PASS" -e "^BENCH FAIL" "$out/$name.log" || fail "no verdict in $out/$name.log"
}

# Good run at the nominal clk_pll
name=good
run
grep -q "$guard" "$out/good.log" && fail "guard fired on the good run"
grep -q "^BENCH FAIL" "$out/good.log" && fail "good run failed, see $out/good.log"
grep -qx "BENCH PASS" "$out/good.log" || fail "good run did not pass"
echo "arming_guard: good run: $(grep -m1 'all checks passed' "$out/good.log")"

# Bad run with clk_pll at 100 ns
# Edges up to the release edge + 3 still arm the core, and the guard looks 6 clk_ring cycles after the release
# (210 ns into the run), so clk_pll must be slower than about 50 ns before the guard can fire.
# At 100 ns only two clk_core edges come before the guard looks.
name=bad
run +period_ns=100
first_error=$(grep -m1 "^ERROR" "$out/bad.log")
echo "arming_guard: bad run: $first_error"
case "$first_error" in
    *"$guard") ;;
    "") fail "bad run reported no error" ;;
    *) fail "first error of the bad run is not the guard's" ;;
esac
grep -q "^BENCH FAIL" "$out/bad.log" || fail "bad run did not end in BENCH FAIL"

echo "arming_guard: PASS"
