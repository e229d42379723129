#!/usr/bin/env bash
# Usage: scripts/line_cache_equivalence.sh [--selftest] [REFERENCE_REVISION]
set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
if [[ "${1:-}" == "--selftest" ]]; then
    selftest=1
    shift
fi

# The line cache as it was with the commit decided in the cycle of the refusal (64a9890).
reference=${1:-64a98903c26cc2a38321b53dc7d5de1df1b3e82a}
work=${LINE_CACHE_WORK:-build/line_cache_equivalence}
bad_case=tests/cases/line_cache_inverted_select.sed

fail() {
    echo "line-cache-equivalence: FAIL $*"
    exit 1
}

# SOURCES
rm -rf "$work"
mkdir -p "$work"
git show "$reference:rtl/dqp_line_cache.sv" > "$work/reference_source.sv" || fail "no line cache at $reference"
sed 's/^module dqp_line_cache (/module dqp_line_cache_reference (/' "$work/reference_source.sv" > "$work/reference.sv"
grep -q '^module dqp_line_cache_reference (' "$work/reference.sv" || fail "module header not found at $reference"

if [[ $selftest -eq 1 ]]; then
    sed -f "$bad_case" rtl/dqp_line_cache.sv > "$work/candidate.sv"
    if cmp -s rtl/dqp_line_cache.sv "$work/candidate.sv"; then
        fail "$bad_case changes nothing"
    fi
else
    cp rtl/dqp_line_cache.sv "$work/candidate.sv"
fi

cp scripts/line_cache_equivalence_models.sv "$work/models.sv"
cp scripts/line_cache_equivalence_wrappers.sv "$work/wrappers.sv"
cp scripts/line_cache_equivalence_check.v "$work/check.v"
cp scripts/line_cache_equivalence.sby "$work/line_cache_equivalence.sby"

# PROOF
start=$(date +%s)
(cd "$work" && sby -f line_cache_equivalence.sby > sby.log 2>&1) || true
elapsed=$(( $(date +%s) - start ))
log=$work/sby.log
status=$(grep -oE 'DONE \([A-Z]+' "$log" | tail -n 1 | cut -c 7- || true)

# A time-out, an undecided induction or a tool error is a failure in both modes.
if [[ $selftest -eq 1 ]]; then
    if [[ "$status" == "FAIL" ]] && grep -q "Assert failed" "$log"; then
        step=$(grep -oE 'failed assertion .* step [0-9]+' "$log" | grep -oE '[0-9]+$' | head -n 1)
        echo "line-cache-equivalence selftest: failed as expected at step $step with $bad_case ($elapsed s)"
        exit 0
    fi
    fail "selftest: $bad_case gave ${status:-no verdict}, not a counterexample; see $log"
fi

if [[ "$status" == "PASS" ]] && grep -q "successful proof by k-induction" "$log"; then
    echo "line-cache-equivalence: PASS, proved by k-induction against $reference ($elapsed s)"
    exit 0
fi
grep -E "Assert failed|failed assertion|ERROR" "$log" | head -n 3 | sed 's/^/line-cache-equivalence: /'
fail "${status:-no verdict}, see $log"
