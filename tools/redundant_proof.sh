#!/bin/sh
###############################################################################
# redundant_proof.sh  Planted redundant faults against the golden netlist
###############################################################################

# redundant_proof.sh DIR JOBS BUDGET_S TOP 'CLOCK ...' 'PORT=V ...' LIB...
# redundant_proof.sh --one DIR ID

set -e

# -----------------------------------------------------------------------------
# One fault
# -----------------------------------------------------------------------------

# Exit 0 alone is a proof. 1 is a difference, 2 no answer within the budget,
# and anything else an error.
if [ "$1" = "--one" ]; then
    cd "$2"
    id=$3
    start=$(date +%s.%N)
    status=0
    eqcheck --config jobs/$id.yaml > logs/$id.out 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(sed -n 's/.*Verdict: \([A-Z-]*\).*/\1/p' logs/$id.out | head -1)
    echo "exit=$status seconds=$seconds verdict=${verdict:-none}" > results/$id.txt
    echo "fault $id: exit $status, ${verdict:-no verdict}, $seconds s"
    [ $status -ne 0 ] || rm -f in/fault_$id.v
    exit 0
fi

# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

dir=$(realpath "$1")
jobs=$2
budget=$3
top=$4
clocks=$5
holds=$6
shift 6
for input in "$dir/sample.txt" "$dir/in/golden.v"; do
    if [ ! -s "$input" ]; then
        echo "redundant_proof: $input is missing or empty" >&2
        exit 1
    fi
done
if [ -z "$holds" ] || [ $# -eq 0 ]; then
    echo "redundant_proof: no held ports or no libraries given" >&2
    exit 1
fi
rm -rf "$dir/results" "$dir/logs" "$dir/jobs"
mkdir -p "$dir/results" "$dir/logs" "$dir/jobs"

libs=""
for lib in "$@"; do libs="$libs${libs:+, }'$lib'"; done
constants=""
for hold in $holds; do constants="$constants${constants:+, }${hold%%=*}: ${hold#*=}"; done
clock_list=""
for clock in $clocks; do clock_list="$clock_list${clock_list:+, }'$clock'"; done

# Registers are paired by name, so each proof compares the next state of every
# flop and every output in one frame from any state, as a capture does. The
# two copies differ only in the fault, so the control rule is left off.
for id in $(grep -v '^#' "$dir/sample.txt" | awk '{print $2}'); do
    {
        echo "input_paths: ['in/golden.v', 'in/fault_$id.v']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$libs]"
        echo "registers: paired"
        [ -z "$clock_list" ] || echo "clock: [$clock_list]"
        [ -z "$clock_list" ] || echo "control_rule: off"
        echo "constants: {$constants}"
        echo "threads: 1"
        echo "budget_wall_s: $budget"
        echo "report_json: logs/$id.json"
        echo "log_file: logs/$id.log"
    } > "$dir/jobs/$id.yaml"
done

# -----------------------------------------------------------------------------
# Proofs
# -----------------------------------------------------------------------------

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with the netlists one folder down.
grep -v '^#' "$dir/sample.txt" | awk '{print $2}' \
    | xargs -P "$jobs" -n 1 "$(realpath "$0")" --one "$dir"
