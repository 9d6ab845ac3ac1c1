#!/bin/sh
# Four-state reset simulation (Icarus) of the RTL or of a gate netlist: no control output may be X or Z after reset
set -u

fail() {
    echo "reset_x: $*"
    echo "reset_x: FAIL"
    exit 1
}

if [ $# -lt 1 ]; then
    echo "usage: $0 rtl|NETLIST [+reset_ns=N] [+idle_us=N]" >&2
    exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
target="$1"
shift
out_root="${RESETSIM_DIR:-$root/build/resetsim}"

# Design sources: the RTL with the kit cells it instantiates, or a netlist
if [ "$target" = "rtl" ]; then
    name=rtl
    sources=$(ls "$root"/rtl/*.v) || fail "no RTL in $root/rtl"
else
    netlist=$(realpath -e "$target" 2>/dev/null) || fail "netlist $target not found"
    name=$(basename "$netlist" .v)
    sources="$netlist"
fi
out="$out_root/$name"
mkdir -p "$out"
rm -f "$out/reset.vvp" "$out/reset.log"
echo "reset_x: $target, outputs in $out"

"$root/tests/cells/liberty_models.sh" "$out/cells.v" || fail "cell models could not be built"
if [ "$target" = "rtl" ]; then
    echo "// No stubs for the RTL" > "$out/stubs.v"
else
    python3 "$root/tests/cells/cell_stubs.py" "$netlist" "$out/cells.v" "$root/tests/cells/ICGx1_ASAP7_75t_SL.v" \
        "$root"/models/*.v -o "$out/stubs.v" || fail "cells without a model"
fi

# Compile and run, four-state throughout
# shellcheck disable=SC2086
timeout 900 iverilog -g2005 -o "$out/reset.vvp" -s reset_x_tb "$root/tests/reset/reset_x_tb.v" $sources \
    "$out/cells.v" "$out/stubs.v" "$root/tests/cells/ICGx1_ASAP7_75t_SL.v" "$root"/models/*.v \
    > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out"
[ $status -eq 0 ] || { head -n 20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

( cd "$out" && timeout 900 vvp -n reset.vvp "$@" ) > "$out/reset.log" 2>&1
status=$?
cat "$out/reset.log"
[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "simulation failed, see $out/reset.log"
grep -qx "reset_x: PASS" "$out/reset.log" && exit 0
grep -qx "reset_x: FAIL" "$out/reset.log" || fail "no verdict in $out/reset.log"
exit 1
