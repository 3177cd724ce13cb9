#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# patterns_sim.sh  Gate-level simulation of the stuck-at scan patterns
# -----------------------------------------------------------------------------

set -u

mode=$1
netlist=$2
patterns=$3
report=$4
work=$5
shift 5
plusargs=("$@")

fail() {
    echo "PATTERNS FAIL $*"
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

[ -n "${SIMULATE:-}" ] || fail "no simulator command given"
[ -s "${CELL_MODELS:-}" ] || fail "cell models missing"
[ -n "${MACRO_MODELS:-}" ] || fail "no macro models given"
for model in $MACRO_MODELS; do [ -s "$model" ] || fail "macro model $model missing"; done
[ -s "$netlist" ] || fail "netlist $netlist missing"
[ -s "$patterns" ] || fail "pattern file $patterns missing"
[ -s "$report" ] || fail "chain report $report missing"
case "$mode" in
    full|sample|draw) ;;
    *) fail "mode $mode, expected full, sample or draw" ;;
esac
mkdir -p "$work" || fail "cannot make $work"

# A netlist with planted faults is checked against the netlist it was made
# from, which the patterns name.
source_netlist=${SOURCE_NETLIST:-$netlist}
[ -s "$source_netlist" ] || fail "netlist $source_netlist missing"
netlist_sha256=$(sha256sum "$source_netlist" | cut -d' ' -f1)

# -----------------------------------------------------------------------------
# Chains against the chain report
# -----------------------------------------------------------------------------

chains=$(awk '
    NR == 1 && $1 == "chain" { next }
    NF == 0 { next }
    $1 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $2, $3; next }
    { print "line " NR " not understood: " $0 > "/dev/stderr"; exit 1 }' "$report") \
    || fail "$report not understood"
listed=$(awk '$1 == "chain" && NF == 4 { print $2, $3, $4 } $1 == "patterns" { exit }' "$patterns")
[ -n "$chains" ] || fail "$report lists no chains"
[ "$chains" = "$listed" ] || fail "the chains of $patterns differ from $report"
count=$(awk '$1 == "patterns" && NF == 2 { print $2; exit }' "$patterns")
[[ "$count" =~ ^[0-9]+$ ]] || fail "$patterns has no pattern count"

# -----------------------------------------------------------------------------
# Sample
# -----------------------------------------------------------------------------

# The random patterns come first in the file and the top-up patterns after
# them. A sample runs every top-up pattern and SAMPLE_BLOCKS blocks of
# SAMPLE_LENGTH consecutive random patterns, drawn with SAMPLE_SEED.
if [ "$mode" = sample ]; then
    random_count=${RANDOM_PATTERNS:-}
    [[ "$random_count" =~ ^[0-9]+$ ]] && [ "$random_count" -le "$count" ] \
        || fail "the count of random patterns is not known: give RANDOM_PATTERNS, or run the full mode"
    subsets=$(python3 - "$random_count" "$count" "${SAMPLE_BLOCKS:-8}" "${SAMPLE_LENGTH:-16}" "${SAMPLE_SEED:-1}" <<'EOF'
import random
import sys

random_count, count, blocks, length, seed = map(int, sys.argv[1:])
starts = range(0, random_count - length + 1, length)
chosen = sorted(random.Random(seed).sample(list(starts), min(blocks, len(starts))))
ranges = [f"{start}-{start + length - 1}" for start in chosen]
if random_count < count:
    ranges.append(f"{random_count}-{count - 1}")
print(",".join(ranges))
EOF
    ) || fail "no sample drawn"
    [ -n "$subsets" ] || fail "the sample is empty"
    echo "sample: patterns $subsets of $count"
    plusargs+=("+subsets=$subsets")
fi

# A draw runs SAMPLE_BLOCKS blocks of SAMPLE_LENGTH consecutive patterns,
# drawn with SAMPLE_SEED over the whole file, random and top-up alike.
if [ "$mode" = draw ]; then
    subsets=$(python3 - "$count" "${SAMPLE_BLOCKS:-8}" "${SAMPLE_LENGTH:-16}" "${SAMPLE_SEED:-1}" <<'EOF'
import random
import sys

count, blocks, length, seed = map(int, sys.argv[1:])
starts = range(0, count - length + 1, length)
chosen = sorted(random.Random(seed).sample(list(starts), min(blocks, len(starts))))
print(",".join(f"{start}-{start + length - 1}" for start in chosen))
EOF
    ) || fail "no draw made"
    [ -n "$subsets" ] || fail "the draw is empty"
    echo "draw: patterns $subsets of $count, seed ${SAMPLE_SEED:-1}"
    plusargs+=("+subsets=$subsets")
fi

# -----------------------------------------------------------------------------
# Flipped bit
# -----------------------------------------------------------------------------

# With FLIP_SEED set, one expected care bit of the patterns that are run,
# drawn with that seed over every unload and po care bit, is inverted in a
# copy of the file. The run must then fail on that bit alone.
flipped=
if [ -n "${FLIP_SEED:-}" ]; then
    copy=$work/flipped.pat
    flipped=$(python3 - "$patterns" "$copy" "$FLIP_SEED" "${subsets:-}" <<'EOF'
import random
import sys

source, copy, seed, subsets = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
wanted = None
if subsets:
    wanted = set()
    for field in subsets.split(","):
        first, _, last = field.partition("-")
        wanted.update(range(int(first), int(last or first) + 1))

with open(source) as text:
    lines = text.read().split("\n")
outputs = []
candidates = []
total = 0
pattern = None
for number, line in enumerate(lines):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "outputs":
        outputs = fields[2:]
    elif fields[0] == "pattern":
        pattern = int(fields[1])
    elif fields[0] in ("unload", "po") and (wanted is None or pattern in wanted):
        care = int(fields[-1], 16)
        count = bin(care).count("1")
        if count:
            candidates.append((total, number, care, pattern))
            total += count
if not total:
    sys.exit("no care bit to flip")

# the draw-th care bit of the patterns run
draw = random.Random(seed).randrange(total)
for offset, number, care, pattern in reversed(candidates):
    if offset <= draw:
        break
rank = draw - offset
bit = 0
while not (care >> bit & 1 and rank == 0):
    rank -= care >> bit & 1
    bit += 1

fields = lines[number].split()
value = fields[-2]
fields[-2] = f"{int(value, 16) ^ (1 << bit):0{len(value)}x}"
lines[number] = " ".join(fields)
with open(copy, "w") as out:
    out.write("\n".join(lines))
if fields[0] == "po":
    print(f"pattern {pattern} output {outputs[bit]}")
else:
    print(f"pattern {pattern} chain {fields[1]} bit {bit}")
EOF
    ) || fail "no bit flipped: $flipped"
    echo "flip: $flipped inverted in $copy, drawn with seed $FLIP_SEED"
    patterns=$copy
fi

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

root=$(pwd)
absolute() { (cd "$(dirname "$1")" && echo "$(pwd)/$(basename "$1")"); }
{
    absolute "$CELL_MODELS"
    for model in $MACRO_MODELS; do absolute "$model"; done
    absolute "$netlist"
    echo "$root/tests/patterns_tb.sv"
} > "$work/files.f"

log=$work/sim.log
start=$(date +%s)
timeout "${PATTERNS_TIMEOUT:-7200}" $SIMULATE -f "$work/files.f" --top patterns_tb \
    "+patterns=$(absolute "$patterns")" "+netlist_sha256=$netlist_sha256" "${plusargs[@]}" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(patterns: |subset |tester time: )' "$log"
grep -E '^MISMATCH ' "$log" | head -n "${SHOW_MISMATCHES:-20}"
verdict=$(grep -E '^PATTERNS (PASS|FAIL)' "$log" | tail -1)
[ $status -eq 124 ] && verdict="PATTERNS FAIL time-out after ${PATTERNS_TIMEOUT:-7200} s, see $log"
[ -n "$verdict" ] || verdict="PATTERNS FAIL simulation ended with status $status and no verdict, see $log"
if [ $status -ne 0 ] && [[ "$verdict" == "PATTERNS PASS"* ]]; then
    verdict="PATTERNS FAIL simulation ended with status $status, see $log"
fi
echo "$verdict ($(basename "$netlist"), $mode, ${seconds} s)"
if [ -z "$flipped" ]; then
    [[ "$verdict" == "PATTERNS PASS"* ]]
    exit
fi

# the flipped bit must be the one and only mismatch
if [[ "$verdict" =~ ^PATTERNS\ FAIL\ [0-9]+\ patterns\ .*,\ 1\ mismatches,\ 0\ pwr_ack\ drops, ]] \
    && grep -qF "MISMATCH $flipped expected " "$log"; then
    echo "FLIP PASS the run failed on $flipped alone"
    exit 0
fi
echo "FLIP FAIL the run did not fail on $flipped alone"
exit 1
