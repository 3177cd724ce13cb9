#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# selftest.sh  ATPG self-test on small netlists
# -----------------------------------------------------------------------------

set -u

cases=$1
work=$2
expect=${ATPG_EXPECT:-$cases/tiny_expect.txt}
search_expect=${ATPG_SEARCH_EXPECT:-$cases/tiny_search_expect.txt}
dft_modes=${ATPG_DFT_MODES:-atpg/test_mode_dft.txt}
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
for file in tiny.v tiny_chains.txt tiny_chains_bad.txt tiny_test_mode.txt tiny_search.v tiny_dft.v \
    tiny_dft_entry_faults.txt; do
    [ -s "$cases/$file" ] || { echo "FAIL $cases/$file missing"; echo "0 passed, 1 failed"; exit 1; }
done
for file in "$expect" "$search_expect" "$dft_modes"; do
    [ -s "$file" ] || { echo "FAIL $file missing"; echo "0 passed, 1 failed"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

design=(--netlist "$cases/tiny.v" --top tiny --test-mode "$cases/tiny_test_mode.txt" "${libs[@]}"
        --clock clk --clock hclk --hold pwr_req=1 --hold hresetn=1 --setup rst_n=1 --power-up-ack none)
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

# -----------------------------------------------------------------------------
# Complete search: PODEM with no backtrack and no retry, with and without it
# -----------------------------------------------------------------------------

class_of() {
    awk -v s="$2" -v k="$3" '$1 == "fault" && $3 == s && $4 == k { print $5 }' "$1"
}

search_design=(--netlist "$cases/tiny_search.v" --top tiny_search --test-mode "$cases/tiny_test_mode.txt" "${libs[@]}"
               --clock clk --clock hclk --hold pwr_req=1 --hold hresetn=1 --setup rst_n=1 --power-up-ack none
               --chains "$cases/tiny_chains.txt" --prefix tiny --random-patterns 0 --backtrack-limit 0 --retry-limit 0)
for mode in search no_search; do
    out=$work/$mode
    extra=()
    [ "$mode" = no_search ] && extra=(--no-search)
    if ! "$ATPG_BIN" "${search_design[@]}" --out "$out" "${extra[@]}" > "$out.log" 2>&1; then
        fail "$mode: ATPG run ($out.log)"
        continue
    fi
    while read -r site stuck with without; do
        case "$site" in ''|'#'*) continue ;; esac
        want=$with
        [ "$mode" = no_search ] && want=$without
        found=$(class_of "$out/tiny_faults.txt" "$site" "$stuck")
        if [ "$found" = "$want" ]; then
            pass "$mode: $site $stuck is $want"
        else
            fail "$mode: $site $stuck is ${found:-missing}, expected $want"
        fi
    done < "$search_expect"
done
search_check=(--netlist "$cases/tiny_search.v" --top tiny_search --clock clk --clock hclk --hold pwr_req=1
              --hold hresetn=1 --setup rst_n=1)
for lib in ${ATPG_LIBS}; do search_check+=(--lib "$lib"); done
if [ -s "$work/search/tiny.pat" ] && python3 atpg/check_patterns.py "${search_check[@]}" --patterns "$work/search/tiny.pat" \
    --faults "$work/search/tiny_faults.txt" > "$work/search.check" 2>&1; then
    pass "search: cycle simulation agrees ($(tail -1 "$work/search.check"))"
else
    fail "search: cycle simulation ($work/search.check)"
fi

# -----------------------------------------------------------------------------
# Test-mode power-up: scan_en high in reset but its last cycle sets test_mode
# -----------------------------------------------------------------------------

dft_design=(--netlist "$cases/tiny_dft.v" --top tiny_dft --test-mode "$cases/tiny_test_mode.txt" --test-mode "$dft_modes"
            "${libs[@]}" --clock clk --clock hclk --hold pwr_req=1 --hold hresetn=1 --setup rst_n=1
            --power-up-ack none --chains "$cases/tiny_chains.txt" --prefix tiny)
dft_check=(--netlist "$cases/tiny_dft.v" --top tiny_dft --clock clk --clock hclk --hold pwr_req=1 --hold hresetn=1
           --setup rst_n=1)
for lib in ${ATPG_LIBS}; do dft_check+=(--lib "$lib"); done
out=$work/dft
if "$ATPG_BIN" "${dft_design[@]}" --power-up test-mode --out "$out" > "$out.log" 2>&1; then
    for flop in 'test_mode_q\S* +1' 'entry_scan_q\S* +0' 'entry_ready_q\S* +0'; do
        if grep -Eq "^u_aon/$flop +proven" "$out/tiny_coverage.rpt"; then
            pass "test mode: u_aon/${flop%%\\*} proven"
        else
            fail "test mode: u_aon/${flop%%\\*} not reported as proven"
        fi
    done
    if grep -q '^power-up: 49 cycles, 32 in reset (scan_en high in the first 31), 1 at release' "$out.log" \
        && grep -q '^power-up: the 4 held flops at their values' "$out.log"; then
        pass "test mode: the power-up raises scan_en in 31 reset cycles and sets the held flops"
    else
        fail "test mode: power-up lines of $out.log"
    fi
    if [ "$(awk '$1 == "patterns" { exit } $1 == "power_up" { print $2 }' "$out/tiny.pat")" = test_mode ]; then
        pass "test mode: the pattern file names the test-mode power-up"
    else
        fail "test mode: no power_up line in $out/tiny.pat"
    fi

    # the checker takes the power-up from the pattern file
    awk 'NR == FNR { if ($1 !~ /^#/ && NF == 2) skip[$1 " " $2] = 1; next }
         !($1 == "fault" && ($3 " " $4) in skip)' "$cases/tiny_dft_entry_faults.txt" "$out/tiny_faults.txt" \
        > "$out/faults_checked.txt"
    if python3 atpg/check_patterns.py "${dft_check[@]}" --patterns "$out/tiny.pat" --faults "$out/faults_checked.txt" \
        > "$out.check" 2>&1 && grep -qx 'power-up: test-mode' "$out.check"; then
        pass "test mode: cycle simulation with the entry agrees ($(tail -1 "$out.check"))"
    else
        fail "test mode: cycle simulation with the entry ($out.check)"
    fi
    for kind in functional release-edge; do
        case $kind in
            functional) what="without the entry" ;;
            release-edge) what="with scan_en high at the release edge alone" ;;
        esac
        if python3 atpg/check_patterns.py "${dft_check[@]}" --power-up $kind --patterns "$out/tiny.pat" \
            --faults "$out/faults_checked.txt" > "$out.$kind" 2>&1; then
            fail "test mode: the patterns pass $what ($out.$kind)"
        elif grep -q "fault-free netlist fails" "$out.$kind"; then
            pass "test mode: $what the fault-free netlist fails"
        else
            fail "test mode: the check $what failed for another reason ($out.$kind)"
        fi
    done
else
    fail "test mode: ATPG run ($out.log)"
fi

# the functional power-up leaves test_mode at 0, so the held flops are refused
if "$ATPG_BIN" "${dft_design[@]}" --out "$work/dft_functional" > "$work/dft_functional.log" 2>&1; then
    fail "test mode: a functional power-up with the test-mode flops was accepted"
elif grep -q 'ATPG FAIL: the power-up leaves 1 of 4 held flops off their values: u_aon/test_mode_q\S* at 0, listed 1' \
    "$work/dft_functional.log"; then
    pass "test mode: a functional power-up with the test-mode flops stops the run"
else
    fail "test mode: the functional power-up failed for another reason ($work/dft_functional.log)"
fi
if [ -s "$work/flow/tiny.pat" ] && ! grep -q '^power_up' "$work/flow/tiny.pat"; then
    pass "functional power-up: no power_up line in the pattern file"
else
    fail "functional power-up: $work/flow/tiny.pat missing or with a power_up line"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
