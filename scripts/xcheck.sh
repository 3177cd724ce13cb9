#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# xcheck.sh  Four-state reset check of the RTL or a netlist
# -----------------------------------------------------------------------------

set -u

design=$1
work=$2

fail() {
    echo "XCHECK FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
mkdir -p "$work" || fail "cannot make $work"
root=$(pwd)

if [ "$design" = "rtl" ]; then
    name="RTL"
    sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
        || fail "design.json not readable"
    models=$(ls rtl/models/*.v 2>/dev/null)
    [ -n "$sources" ] && [ -n "$models" ] || fail "no RTL sources or models"
    for file in $models $sources; do
        [ -s "$file" ] || fail "$file missing"
        echo "$root/$file"
    done > "$work/files.f"
else
    name=$(basename "$design")
    [ -s "$design" ] || fail "netlist $design missing"
    [ -s "${CELL_MODELS:-}" ] || fail "cell models missing"
    {
        echo "$root/$CELL_MODELS"
        for model in $MACRO_MODELS; do echo "$root/$model"; done
        echo "$(cd "$(dirname "$design")" && pwd)/$(basename "$design")"
    } > "$work/files.f"
fi
echo "$root/tests/xcheck_tb.sv" >> "$work/files.f"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

start=$(date +%s)
$SIMULATE -f "$work/files.f" --top xcheck_tb > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

result=$(grep -E '^XCHECK (PASS|FAIL)' "$work/sim.log" | head -1)
if [ $status -ne 0 ] || [[ "$result" != "XCHECK PASS"* ]]; then
    [ -n "$result" ] || result="XCHECK FAIL simulation ended with status $status and no result, see $work/sim.log"
    echo "$result ($name)"
    exit 1
fi
echo "$result ($name, ${seconds} s)"
