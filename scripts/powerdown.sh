#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# powerdown.sh  Power-down and wake simulation of the RTL or a netlist
# -----------------------------------------------------------------------------

set -u

design=$1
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
[ -s "$case_file" ] || fail "case $case_file missing"
mkdir -p "$work" || fail "cannot make $work"
root=$(pwd)

if [ "$design" = "rtl" ]; then
    [ -z "$layout" ] || fail "an RTL run takes no layout"
    name="RTL"
    top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])') \
        || fail "design.json not readable"
    sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json not readable"
    models=$(ls rtl/models/*.v 2>/dev/null)
    [ -n "$sources" ] && [ -n "$models" ] || fail "no RTL sources or models"
    for file in $models $sources; do
        [ -s "$file" ] || fail "$file missing"
    done
else
    name=$(basename "$design")
    [ -s "$design" ] || fail "netlist $design missing"
    [ -z "$layout" ] || [ -s "$layout" ] || fail "layout $layout missing"
    [ -s "${CELL_MODELS:-}" ] || fail "cell models missing"
fi

# -----------------------------------------------------------------------------
# Forced and watched nets
# -----------------------------------------------------------------------------

# The RTL keeps its hierarchy, so the engine's output ports are forced by
# name. A netlist is flat: with a layout, a cell is switched when its VDD pin
# is on VDD_SW there, and without one the cells under u_engine are taken.
if [ "$design" = "rtl" ]; then
    python3 scripts/powerdown_nets.py --rtl $sources --top "$top" --models $models \
        --out "$work" > "$work/nets.log" 2>&1
else
    layout_option=()
    [ -z "$layout" ] || layout_option=(--def "$layout")
    python3 scripts/powerdown_nets.py --netlist "$design" "${layout_option[@]}" \
        --models "$CELL_MODELS" $MACRO_MODELS --out "$work" > "$work/nets.log" 2>&1
fi
status=$?
cat "$work/nets.log"
if [ $status -ne 0 ]; then
    grep -q '^POWERDOWN FAIL' "$work/nets.log" || echo "POWERDOWN FAIL net list ended with status $status"
    exit 1
fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

if [ "$design" = "rtl" ]; then
    for file in $models $sources; do echo "$root/$file"; done > "$work/files.f"
else
    {
        echo "$root/$CELL_MODELS"
        for model in $MACRO_MODELS; do echo "$root/$model"; done
        echo "$(cd "$(dirname "$design")" && pwd)/$(basename "$design")"
    } > "$work/files.f"
fi
{
    echo "+incdir+$(cd "$work" && pwd)"
    echo "$root/tests/powerdown_tb.sv"
} >> "$work/files.f"

start=$(date +%s)
$SIMULATE -f "$work/files.f" --top powerdown_tb +case="$case_file" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(first run|engine off|second run)' "$work/sim.log"
result=$(grep -E '^POWERDOWN (PASS|FAIL)' "$work/sim.log" | head -1)
if [ $status -ne 0 ] || [[ "$result" != "POWERDOWN PASS"* ]]; then
    [ -n "$result" ] || result="POWERDOWN FAIL simulation ended with status $status and no result, see $work/sim.log"
    echo "$result ($name)"
    exit 1
fi
echo "$result ($name${layout:+ with supplies from $(basename "$layout")}, ${seconds} s)"
