#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# memory_test.sh  March program simulation on a netlist
# -----------------------------------------------------------------------------

set -u

# pass: the program must pass. mismatch: it must end on a read mismatch, as
# on a netlist with a faulty macro. case: it must fail with the text of the
# program's "# expect:" line.
expect=$1
netlist=$2
program=$3
work=$4

fail() {
    echo "MARCH FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

case "$expect" in
    pass|mismatch|case) ;;
    *) fail "expectation $expect is not pass, mismatch or case" ;;
esac
[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
[ -s "$netlist" ] || fail "netlist $netlist missing"
[ -s "$program" ] || fail "program $program missing"
if [ "$expect" = "case" ]; then
    wanted=$(sed -n 's/^# expect: //p' "$program" | head -1)
    [ -n "$wanted" ] || fail "case $program has no expect line"
fi
[ -s "${CELL_MODELS:-}" ] || fail "cell models missing"
[ -n "${MACRO_MODELS:-}" ] || fail "no macro models given"
for model in $MACRO_MODELS; do
    [ -s "$model" ] || fail "macro model $model missing"
done
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

absolute() {
    echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

{
    absolute "$CELL_MODELS"
    for model in $MACRO_MODELS; do absolute "$model"; done
    absolute "$netlist"
    absolute tests/march_tb.sv
} > "$work/files.f"

start=$(date +%s)
$SIMULATE -f "$work/files.f" --top march_tb +program="$(absolute "$program")" > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^program ' "$work/sim.log"
result=$(grep -E '^MARCH (PASS|FAIL)' "$work/sim.log" | head -1)
name=$(basename "$netlist")

if [ "$expect" = "pass" ]; then
    if [ $status -ne 0 ] || [[ "$result" != "MARCH PASS"* ]]; then
        [ -n "$result" ] || result="MARCH FAIL simulation ended with status $status and no result, see $work/sim.log"
        echo "$result ($name)"
        exit 1
    fi
    echo "$result ($name, ${seconds} s)"
    exit 0
fi

echo "${result:-no result} ($name, ${seconds} s)"

# A faulty macro passes this check only by a read mismatch, never by a
# crash, a parse error or a hang.
if [ "$expect" = "mismatch" ]; then
    if [[ "$result" == "MARCH FAIL read "*" gave 0x"*", expected "* ]]; then
        echo "MARCH FAULT SEEN $work"
        exit 0
    fi
    echo "MARCH FAIL the faulty macro was not seen, see $work/sim.log"
    exit 1
fi

if [[ "$result" == "MARCH FAIL "*"$wanted"* ]]; then
    echo "MARCH CASE REJECTED $(basename "$program")"
    exit 0
fi
echo "MARCH FAIL case $(basename "$program") not rejected with \"$wanted\", see $work/sim.log"
exit 1
