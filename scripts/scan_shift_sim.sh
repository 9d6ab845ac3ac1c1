#!/bin/sh
# Scan shift simulation of a layout netlist through all 16 chains (Icarus, cells from the kit's Liberty views)
set -u

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL"
    exit 1
}

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: $0 NETLIST [CHAIN_REPORT]" >&2
    exit 1
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -e "$1" 2>/dev/null) || fail "netlist $1 not found"
report=$(realpath -e "${2:-$root/build/gpl/scan_chains.rpt}" 2>/dev/null) || fail "chain report ${2:-build/gpl/scan_chains.rpt} not found"
name=$(basename "$netlist" .v)
out="${SCANSIM_DIR:-$root/build/scansim}/$name"
mkdir -p "$out"
rm -f "$out/scan_stream.txt" "$out/shift.vvp" "$out/chains.json"
echo "scan_shift: $1 against ${2:-build/gpl/scan_chains.rpt}, outputs in $out"

# Cell models, stubs for taps and fillers
"$root/tests/cells/liberty_models.sh" "$out/cells.v" || fail "cell models could not be built"
python3 "$root/tests/cells/cell_stubs.py" "$netlist" "$out/cells.v" "$root/tests/cells/ICGx1_ASAP7_75t_SL.v" \
    "$root"/models/*.v -o "$out/stubs.v" || fail "cells without a model"

# Chains as the netlist has them, against the flow's chain report
python3 "$root/tests/scan/scan_chains.py" trace "$netlist" "$report" -o "$out/chains.json" | tee "$out/trace.log"
[ -f "$out/chains.json" ] || fail "the chains could not be traced"
longest=$(python3 -c "import json, sys; print(max(c['length'] for c in json.load(open(sys.argv[1]))['chains']))" \
    "$out/chains.json") || fail "unreadable chain trace"
cycles=$((longest + 320))

# Compile and shift
timeout 900 iverilog -g2005 -o "$out/shift.vvp" -s scan_shift_tb "$root/tests/scan/scan_shift_tb.v" "$netlist" \
    "$out/cells.v" "$out/stubs.v" "$root/tests/cells/ICGx1_ASAP7_75t_SL.v" "$root"/models/*.v \
    > "$out/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out"
[ $status -eq 0 ] || { head -n 20 "$out/compile.log"; fail "compile error, see $out/compile.log"; }

( cd "$out" && timeout 900 vvp -n shift.vvp +cycles=$cycles ) > "$out/shift.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 900 s"
[ $status -eq 0 ] || fail "simulation failed, see $out/shift.log"
grep -q "scan_shift_tb: $cycles cycles done" "$out/shift.log" || fail "simulation stopped early, see $out/shift.log"

# Verdict, one line per chain
python3 "$root/tests/scan/scan_chains.py" check "$out/chains.json" "$out/scan_stream.txt" --window 256 \
    | tee "$out/check.log"
tail -n 1 "$out/check.log" | grep -qx "scan_shift: PASS" || exit 1
