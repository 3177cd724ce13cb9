#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# gating.sh  Clock gating of the memory macros, over six bench runs
# -----------------------------------------------------------------------------

# Runs the bench with tests/gating_monitor.sv as a second top, from the root
# of the copy under test. A run passes when the bench's last verdict is
# BENCH PASS and the monitor's is GATING PASS. GATING_POISON=0 runs without
# forcing the macros' read data unknown between accesses.

set -u

work=$1
tests="workload matmul ahb bankconflict loops power"
limit=${GATING_TIMEOUT:-300}
poison=${GATING_POISON:-1}

fail() {
    echo "GATING FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
case $poison in
    0) state=off ;;
    1) state=on ;;
    *) fail "GATING_POISON=$poison is neither 0 nor 1" ;;
esac
mkdir -p "$work" || fail "cannot make $work"
root=$(pwd)

sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json not readable"
models=$(ls rtl/models/*.v 2>/dev/null)
[ -n "$sources" ] && [ -n "$models" ] || fail "no RTL sources or models"
for file in $models $sources tb/yaqui_bpe_tb.sv tests/gating_monitor.sv; do
    [ -s "$file" ] || fail "$file missing"
    echo "$root/$file"
done > "$work/files.f"

# The clk period that the sign-off harness passes, and the bench's own tests.
period=$(python3 -c '
import json
design = json.load(open("design.json"))
print([c["period_ns"] for c in design["clocks"] if c["port"] == "clk"][0])') \
    || fail "no clk period in design.json"
known=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))') \
    || fail "no bench plusargs in design.json"
for test in $tests; do
    [[ " $known " == *" +test=$test "* ]] || fail "test $test not among the bench's plusargs"
done

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

runs=0
failed=""
begin=$(date +%s)
for test in $tests; do
    log="$work/$test.log"
    start=$(date +%s)
    timeout "$limit" $SIMULATE -f "$work/files.f" --top yaqui_bpe_tb --top gating_monitor \
        +test="$test" +period_ns="$period" +gating_poison="$poison" > "$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    runs=$((runs + 1))

    bench=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    verdicts=$(grep -cE '^GATING (PASS|FAIL)' "$log")
    gating=$(grep -E '^GATING (PASS|FAIL)' "$log" | tail -1)
    poisoning=$(grep -E '^gating poison ' "$log")

    reason=""
    if [ $status -eq 124 ]; then
        reason="timed out after $limit s"
    elif [ $status -ne 0 ]; then
        reason="simulation ended with status $status"
    fi
    [ "$bench" = "BENCH PASS" ] || reason="${reason:+$reason, }${bench:-no BENCH line}"
    if [ "$verdicts" -ne 1 ]; then
        reason="${reason:+$reason, }$verdicts GATING verdicts"
    fi
    [ "$gating" = "GATING PASS" ] || reason="${reason:+$reason, }${gating:-no GATING line}"
    if [ "$poisoning" != "gating poison $state" ]; then
        reason="${reason:+$reason, }poisoning not reported $state"
    fi

    if [ -n "$reason" ]; then
        echo "$test: FAIL $reason ($seconds s, see $log)"
        failed="$failed $test"
    else
        echo "$test: BENCH PASS, GATING PASS, poison $state ($seconds s)"
    fi
done
echo "$runs runs in $(( $(date +%s) - begin )) s"

if [ -n "$failed" ]; then
    echo "GATING FAIL$failed ($(echo $failed | wc -w) of $runs runs)"
    exit 1
fi
echo "GATING PASS ($runs runs, poison $state)"
