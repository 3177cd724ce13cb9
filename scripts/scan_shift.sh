#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# scan_shift.sh  Shift simulation through every scan chain
# -----------------------------------------------------------------------------

set -u

netlist=$1
report=$2
work=$3

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
[ -s "$netlist" ] || fail "netlist $netlist missing"
[ -s "$report" ] || fail "chain report $report missing"
[ -s "${CELL_MODELS:-}" ] || fail "cell models missing"
mkdir -p "$work" || fail "cannot make $work"

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Every line of the report must parse: nine chains, 0 to 7 on clk and 8 on
# hclk, each with its flop count and its inversion parity.
plusargs=$(awk '
    NR == 1 && $1 == "chain" { next }
    NF == 0 { next }
    $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ && ($4 == "even" || $4 == "odd") {
        if ($1 in seen) { print "chain " $1 " listed twice"; bad = 1; exit }
        seen[$1] = 1
        clock = ($1 == 8) ? "hclk" : "clk"
        if ($2 != clock) { print "chain " $1 " on " $2 ", expected " clock; bad = 1; exit }
        args = args " +length" $1 "=" $3 " +invert" $1 "=" ($4 == "odd")
        total += $3
        next
    }
    { print "line " NR " not understood: " $0; bad = 1; exit }
    END {
        if (bad) exit 1
        for (k = 0; k < 9; k++) if (!(k in seen)) { print "chain " k " missing"; exit 1 }
        if (length(seen) != 9) { print length(seen) " chains, expected 9"; exit 1 }
        print total args
    }' "$report") || fail "$report: $plusargs"
listed=${plusargs%% *}
plusargs=${plusargs#* }

scan_flops=$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ ' "$netlist")
[ "$scan_flops" = "$listed" ] || fail "the report lists $listed flops, the netlist has $scan_flops scan flops"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

root=$(pwd)
{
    echo "$root/$CELL_MODELS"
    for model in $MACRO_MODELS; do echo "$root/$model"; done
    echo "$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")"
    echo "$root/tests/scan_shift_tb.sv"
} > "$work/files.f"

start=$(date +%s)
$SIMULATE -f "$work/files.f" --top scan_shift_tb $plusargs > "$work/sim.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^chain [0-9]' "$work/sim.log"
result=$(grep -E '^SCAN (PASS|FAIL)' "$work/sim.log" | head -1)
if [ $status -ne 0 ] || [[ "$result" != "SCAN PASS"* ]]; then
    [ -n "$result" ] || result="SCAN FAIL simulation ended with status $status and no result, see $work/sim.log"
    echo "$result"
    exit 1
fi
echo "$result ($(basename "$netlist"), ${seconds} s)"
