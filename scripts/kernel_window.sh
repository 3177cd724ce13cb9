#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# kernel_window.sh  Start and stop time of a bench run's kernel
# -----------------------------------------------------------------------------
#
# kernel_window.sh TEST WORK        the run's one kernel: "FROM TO" in ns
# kernel_window.sh TEST WORK all    every kernel of the run, a line each
#
# A kernel runs from the rise of the sequencer's running flag to its fall,
# as the testbench's run gives them at the design's clk period.

set -u

test=$1
work=$2
every=${3:-}

fail() {
    echo "KERNEL WINDOW FAIL $*" >&2
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
mkdir -p "$work" || fail "cannot make $work"
root=$(pwd)

sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "design.json not readable"
for file in rtl/models/*.v $sources tb/yaqui_bpe_tb.sv tests/kernel_window_probe.sv; do
    [ -s "$file" ] || fail "$file missing"
    echo "$root/$file"
done > "$work/files.f"
period=$(python3 -c '
import json
print([c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"][0])') \
    || fail "no clk period in design.json"

# The bench's run with the probe as a second top
timeout 300 $SIMULATE -f "$work/files.f" --top yaqui_bpe_tb --top kernel_window_probe \
    +test="$test" +period_ns="$period" > "$work/$test.log" 2>&1 || fail "run $test ended with status $?, see $work/$test.log"
[ "$(grep -E '^BENCH (PASS|FAIL)' "$work/$test.log" | tail -1)" = "BENCH PASS" ] || fail "run $test did not pass, see $work/$test.log"

starts=$(grep -c '^KERNEL START ' "$work/$test.log")
stops=$(grep -c '^KERNEL STOP ' "$work/$test.log")

# Every kernel: starts and stops alternate, each stop after its start
if [ "$every" = all ]; then
    [ "$starts" -ge 1 ] && [ "$starts" = "$stops" ] || fail "run $test has $starts starts and $stops stops"
    awk '/^KERNEL START /{ if (open) bad = 1; from = $3; open = 1 }
         /^KERNEL STOP /{ if (!open || $3 <= from) bad = 1; print from, $3; open = 0 }
         END { exit bad }' "$work/$test.log" || fail "run $test has a stop before its start"
    exit 0
fi

# Exactly one kernel: one start and one stop after it
[ "$starts" = 1 ] && [ "$stops" = 1 ] || fail "run $test has $starts starts and $stops stops"
from=$(awk '/^KERNEL START /{ print $3 }' "$work/$test.log")
to=$(awk '/^KERNEL STOP /{ print $3 }' "$work/$test.log")
awk -v from="$from" -v to="$to" 'BEGIN { exit !(to > from) }' || fail "run $test stops at $to ns, before its start at $from ns"
echo "$from $to"
