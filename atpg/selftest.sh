#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# selftest.sh  ATPG self-test on small netlists
# -----------------------------------------------------------------------------

set -u

cases=$1
work=$2
expect=${ATPG_EXPECT:-$cases/tiny_expect.txt}
passed=0
failed=0

pass() {
    echo "PASS $*"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $*"
    failed=$((failed + 1))
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

[ -x "${ATPG_BIN:-}" ] || { echo "FAIL no ATPG binary"; echo "0 passed, 1 failed"; exit 1; }
libs=()
for lib in ${ATPG_LIBS:-}; do libs+=(--lib "$lib"); done
[ ${#libs[@]} -gt 0 ] || { echo "FAIL no Liberty files"; echo "0 passed, 1 failed"; exit 1; }
for file in tiny.v tiny_chains.txt tiny_chains_bad.txt tiny_test_mode.txt; do
    [ -s "$cases/$file" ] || { echo "FAIL $cases/$file missing"; echo "0 passed, 1 failed"; exit 1; }
done
[ -s "$expect" ] || { echo "FAIL $expect missing"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

design=(--netlist "$cases/tiny.v" --top tiny --test-mode "$cases/tiny_test_mode.txt" "${libs[@]}"
        --clock clk --clock hclk --hold pwr_req=1 --hold hresetn=1 --setup rst_n=1)
check=(--netlist "$cases/tiny.v" --top tiny --clock clk --clock hclk --hold pwr_req=1 --hold hresetn=1
       --setup rst_n=1)
for lib in ${ATPG_LIBS}; do check+=(--lib "$lib"); done

# -----------------------------------------------------------------------------
# Runs: the whole flow, and PODEM alone without random patterns
# -----------------------------------------------------------------------------

for mode in flow podem; do
    out=$work/$mode
    extra=()
    [ "$mode" = podem ] && extra=(--random-patterns 0)
    if ! "$ATPG_BIN" "${design[@]}" --chains "$cases/tiny_chains.txt" --out "$out" --prefix tiny "${extra[@]}" \
        > "$out.log" 2>&1; then
        fail "$mode: ATPG run ($out.log)"
        continue
    fi
    faults=$out/tiny_faults.txt

    # classes
    while read -r site stuck class group; do
        case "$site" in ''|'#'*) continue ;; esac
        found=$(awk -v s="$site" -v k="$stuck" '$1 == "fault" && $3 == s && $4 == k { print $5, $6 }' "$faults")
        if [ -z "$found" ]; then
            fail "$mode: $site $stuck is not in the fault list"
        elif [ "$found" = "$class $group" ]; then
            pass "$mode: $site $stuck is $class $group"
        else
            fail "$mode: $site $stuck is $found, expected $class $group"
        fi
    done < "$expect"

    # non-scan flop proven
    if grep -Eq '^u_ctl +1 +proven' "$out/tiny_coverage.rpt"; then
        pass "$mode: u_ctl proven stable at 1"
    else
        fail "$mode: u_ctl not reported as proven"
    fi

    # independent cycle simulation of the patterns, fault-free and with each fault planted
    if python3 atpg/check_patterns.py "${check[@]}" --patterns "$out/tiny.pat" --faults "$faults" \
        > "$out.check" 2>&1; then
        pass "$mode: cycle simulation agrees ($(tail -1 "$out.check"))"
    else
        fail "$mode: cycle simulation ($out.check)"
        grep FAIL "$out.check" | head -5
    fi
done

# -----------------------------------------------------------------------------
# Same outputs for any thread count
# -----------------------------------------------------------------------------

if "$ATPG_BIN" "${design[@]}" --chains "$cases/tiny_chains.txt" --out "$work/threads1" --prefix tiny \
    --threads 1 > "$work/threads1.log" 2>&1 \
    && cmp -s "$work/threads1/tiny.pat" "$work/flow/tiny.pat" \
    && cmp -s "$work/threads1/tiny_faults.txt" "$work/flow/tiny_faults.txt" \
    && cmp -s <(grep -v '^Threads' "$work/threads1/tiny_coverage.rpt") <(grep -v '^Threads' "$work/flow/tiny_coverage.rpt"); then
    pass "outputs with 1 thread equal those with 6"
else
    fail "outputs with 1 thread differ from those with 6"
fi

# -----------------------------------------------------------------------------
# A chain report that disagrees must stop the run
# -----------------------------------------------------------------------------

if "$ATPG_BIN" "${design[@]}" --chains "$cases/tiny_chains_bad.txt" --out "$work/bad_chains" --prefix tiny \
    > "$work/bad_chains.log" 2>&1; then
    fail "a chain report with a wrong parity was accepted"
elif grep -q "parity" "$work/bad_chains.log"; then
    pass "a chain report with a wrong parity stops the run"
else
    fail "the run with a wrong chain report failed for another reason ($work/bad_chains.log)"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
