#!/usr/bin/env bash
# Usage: scripts/reorder_equivalence.sh [--selftest] [REFERENCE_REVISION]
set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
if [[ "${1:-}" == "--selftest" ]]; then
    selftest=1
    shift
fi

# The reorder stage as it was with the commit registers loaded by the attempt (64a9890).
reference=${1:-64a98903c26cc2a38321b53dc7d5de1df1b3e82a}
work=${REORDER_WORK:-build/reorder_equivalence}
bad_case=tests/cases/reorder_retire_select.sed

fail() {
    echo "reorder-equivalence: FAIL $*"
    exit 1
}

# SOURCES
rm -rf "$work"
mkdir -p "$work"
git show "$reference:rtl/dqp_reorder.sv" > "$work/reference_source.sv" || fail "no reorder stage at $reference"
sed 's/^module dqp_reorder #(/module dqp_reorder_reference #(/' "$work/reference_source.sv" > "$work/reference.sv"
grep -q '^module dqp_reorder_reference #(' "$work/reference.sv" || fail "module header not found at $reference"

if [[ $selftest -eq 1 ]]; then
    sed -f "$bad_case" rtl/dqp_reorder.sv > "$work/candidate.sv"
    if cmp -s rtl/dqp_reorder.sv "$work/candidate.sv"; then
        fail "$bad_case changes nothing"
    fi
else
    cp rtl/dqp_reorder.sv "$work/candidate.sv"
fi

cp scripts/reorder_equivalence_models.sv "$work/models.sv"
cp scripts/reorder_equivalence_wrappers.sv "$work/wrappers.sv"
cp scripts/reorder_equivalence_check.v "$work/check.v"
cp scripts/reorder_equivalence.sby "$work/reorder_equivalence.sby"

# PROOF
start=$(date +%s)
(cd "$work" && sby -f reorder_equivalence.sby > sby.log 2>&1) || true
elapsed=$(( $(date +%s) - start ))
log=$work/sby.log
status=$(grep -oE 'DONE \([A-Z]+' "$log" | tail -n 1 | cut -c 7- || true)

# A time-out, an undecided induction or a tool error is a failure in both modes.
if [[ $selftest -eq 1 ]]; then
    if [[ "$status" == "FAIL" ]] && grep -q "Assert failed" "$log"; then
        step=$(grep -oE 'failed assertion .* step [0-9]+' "$log" | grep -oE '[0-9]+$' | head -n 1)
        echo "reorder-equivalence selftest: failed as expected at step $step with $bad_case ($elapsed s)"
        exit 0
    fi
    fail "selftest: $bad_case gave ${status:-no verdict}, not a counterexample; see $log"
fi

if [[ "$status" == "PASS" ]] && grep -q "successful proof by k-induction" "$log"; then
    echo "reorder-equivalence: PASS, proved by k-induction against $reference ($elapsed s)"
    exit 0
fi
grep -E "Assert failed|failed assertion|ERROR" "$log" | head -n 3 | sed 's/^/reorder-equivalence: /' || true
fail "${status:-no verdict}, see $log"
