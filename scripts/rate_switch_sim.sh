#!/bin/sh
# Rate-switch simulation of the layout netlist with the generator's layout delays (Icarus, SDF)
set -u

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
    echo "usage: $0 NETLIST SDF [max|min]" >&2
    exit 2
fi
netlist=$1
sdf=$2
column=${3:-max}
case $column in
    max|min) ;;
    *) echo "rate_switch: FAIL (delay column $column is neither max nor min)"; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
work=${RATESIM_DIR:-$root/build/ratesim2/run}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for file in "$netlist" "$sdf" "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$root/tests/rate_switch/flop_models.v"; do
    if [ ! -f "$file" ]; then
        echo "rate_switch: FAIL (missing $file)"
        exit 2
    fi
done
mkdir -p "$work"

# Plain names, kit cell names and the generator's delays. RATESIM_START=0 starts the flops outside the generator
# at 0, which netlists made before the handshake fix need (see prepare_netlist.py).
start=
if [ "${RATESIM_START:-x}" = 0 ]; then
    start=zero
fi
if ! python3 "$root/tests/rate_switch/prepare_netlist.py" "$netlist" "$sdf" "$work/netlist.v" "$work/generator.sdf" \
        $start > "$work/prepare.log" 2>&1; then
    cat "$work/prepare.log"
    echo "rate_switch: FAIL (netlist or SDF not prepared)"
    exit 2
fi
cat "$work/prepare.log"

# The kit's models are read from run-time copies with a 1 fs precision, because at their own 10 ps the
# annotated delays would be rounded to 10 ps. The flops come from the bench's own models (see flop_models.v).
mkdir -p "$work/cells"
for file in SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do
    awk '/^module (DFFASRHQNx1|DFFHQNx1|DFFLQNx1|SDFHx1)_ASAP7_75t_R / {skip = 1} !skip {print} /^endmodule/ {skip = 0}' \
        "$cells/asap7sc7p5t_$file.v" | sed 's#^`timescale 1ns/10ps#`timescale 1ns/1fs#' > "$work/cells/$file.v"
done

# The wire delays are folded into the cell arcs, so the run needs no interconnect mode.
if ! iverilog -g2005 -gspecify -T$column -DSDF_FILE="\"$work/generator.sdf\"" -DWATCHDOG_NS=${RATESIM_WATCHDOG_NS:-60000} \
        -s rate_switch_tb -o "$work/sim" "$root/tests/rate_switch/rate_switch_tb.v" "$work/netlist.v" \
        "$root"/models/*.v "$work"/cells/*.v "$cells/empty.v" "$root/tests/rate_switch/flop_models.v" \
        > "$work/compile.log" 2>&1; then
    grep -v "Timing checks are not supported" "$work/compile.log" | head -20
    echo "rate_switch: FAIL (compile)"
    exit 2
fi

limit=${RATESIM_TIMEOUT:-900}
timeout "$limit" vvp -n "$work/sim" ${RATESIM_ARGS:-} > "$work/sim.log" 2>&1
status=$?
grep -v "^VCD\|^$" "$work/sim.log" | grep -v "SDF WARNING" | head -60

# The annotation must be complete: any complaint of the SDF reader fails the run.
sdf_complaints=$(grep -c "SDF ERROR\|SDF WARNING" "$work/sim.log")
if [ "$sdf_complaints" -ne 0 ]; then
    grep "SDF ERROR\|SDF WARNING" "$work/sim.log" | head -5
    echo "rate_switch: FAIL ($sdf_complaints SDF reader messages, annotation incomplete)"
    exit 1
fi
if [ $status -ne 0 ]; then
    echo "rate_switch: FAIL (simulator exit $status, 124 is the limit of $limit s)"
    exit 1
fi
if ! grep -q "^rate_switch: PASS" "$work/sim.log"; then
    grep -q "^rate_switch: FAIL" "$work/sim.log" || echo "rate_switch: FAIL (no result)"
    exit 1
fi
