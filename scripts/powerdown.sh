#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# powerdown.sh  Gate-level power-down and wake simulation
# -----------------------------------------------------------------------------

set -u

netlist=$1
work=$2
layout=${3:-}
case_file=${CASE_FILE:-tests/cases/powerdown_copy.hex}

fail() {
    echo "POWERDOWN FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
[ -s "$netlist" ] || fail "netlist $netlist missing"
[ -z "$layout" ] || [ -s "$layout" ] || fail "layout $layout missing"
[ -s "${CELL_MODELS:-}" ] || fail "cell models missing"
[ -s "$case_file" ] || fail "case $case_file missing"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Switched nets
# -----------------------------------------------------------------------------

# With a layout, a cell is switched when its VDD pin is on VDD_SW there.
# Without one, the cells under u_engine are taken.
layout_option=()
[ -z "$layout" ] || layout_option=(--def "$layout")
python3 scripts/powerdown_nets.py --netlist "$netlist" "${layout_option[@]}" \
    --models "$CELL_MODELS" $MACRO_MODELS --out "$work" > "$work/nets.log" 2>&1
status=$?
cat "$work/nets.log"
[ $status -eq 0 ] || exit 1

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

root=$(pwd)
{
    echo "$root/$CELL_MODELS"
    for model in $MACRO_MODELS; do echo "$root/$model"; done
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    echo "+incdir+$(cd "$work" && pwd)"
    echo "$root/tests/powerdown_tb.sv"
} > "$work/files.f"

start=$(date +%s)
$SIMULATE -f "$work/files.f" --top powerdown_tb +case="$case_file" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(first run|engine off|second run)' "$work/sim.log"
result=$(grep -E '^POWERDOWN (PASS|FAIL)' "$work/sim.log" | head -1)
if [ $status -ne 0 ] || [[ "$result" != "POWERDOWN PASS"* ]]; then
    [ -n "$result" ] || result="POWERDOWN FAIL simulation ended with status $status and no result, see $work/sim.log"
    echo "$result ($(basename "$netlist"))"
    exit 1
fi
echo "$result ($(basename "$netlist")${layout:+ with supplies from $(basename "$layout")}, ${seconds} s)"
