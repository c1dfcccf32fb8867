#!/usr/bin/env bash
set -euo pipefail

work=$1
shift
mkdir -p "$work"

cannot_run() {
    echo "FAIL xcheck: cannot run: $*"
    exit 1
}

[ -n "${SIM_COMMAND:-}" ] || cannot_run "no simulator command"

# the RTL, or a layout netlist with the kit's models when XCHECK_NETLIST names one
design=()
if [ -n "${XCHECK_NETLIST:-}" ]; then
    [ -f "$XCHECK_NETLIST" ] || cannot_run "no netlist $XCHECK_NETLIST"
    [ -n "${SIM_MODELS:-}" ] || cannot_run "no cell models"

    # flop outputs under their layout names
    flops=$work/xcheck_flops.svh
    awk '$1 ~ /^sg13g2_s?df/ {
             name = ($2 ~ /^\\/) ? $2 " " : $2
             outputs[count++] = "    dut." name ".Q"
         }
         END {
             print "  localparam integer FLOP_COUNT = " count ";"
             print "  wire [FLOP_COUNT-1:0] flop_state = {"
             for (position = 0; position < count; position++)
                 print outputs[position] (position < count - 1 ? "," : "")
             print "  };"
         }' "$XCHECK_NETLIST" > "$flops"
    found=$(sed -n 's/.*FLOP_COUNT = \([0-9]*\);/\1/p' "$flops")
    [ "${found:-0}" -gt 0 ] || cannot_run "no flop found in $XCHECK_NETLIST"
    design=(+incdir+"$work" -DNETLIST_FLOPS $SIM_MODELS "$XCHECK_NETLIST")
else
    [ -n "${RTL_FILES:-}" ] || cannot_run "no RTL files"
    design=($SIM_MODELS $RTL_FILES)
fi

log=$work/xcheck.log
status=0
$SIM_COMMAND --top xcheck_tb --seed 1 "$@" "${design[@]}" tests/xcheck/xcheck_tb.sv > "$log" 2>&1 || status=$?
grep -E '^([0-9]+ cycles|[0-9]+ flops|PASS|FAIL)' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS xcheck' "$log"; then
    grep -q '^FAIL xcheck' "$log" || echo "FAIL xcheck: the simulation ended without a verdict, see $log"
    exit 1
fi
