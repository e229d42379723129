#!/usr/bin/env bash
# Usage: scripts/conflict_fold.sh [--selftest]
set -euo pipefail
cd "$(dirname "$0")/.."

selftest=0
if [[ "${1:-}" == "--selftest" ]]; then
    selftest=1
    shift
fi

work=${CONFLICT_FOLD_WORK:-build/conflict_fold}
bad_case=tests/cases/conflict_fold_missing_bank.sed

fail() {
    echo "conflict-fold: FAIL $*"
    exit 1
}

# SOURCES
rm -rf "$work"
mkdir -p "$work"
if [[ $selftest -eq 1 ]]; then
    sed -f "$bad_case" rtl/dqp_queue_table.sv > "$work/dqp_queue_table.sv" || fail "cannot apply $bad_case"
    if cmp -s rtl/dqp_queue_table.sv "$work/dqp_queue_table.sv"; then
        fail "$bad_case changes nothing"
    fi
else
    cp rtl/dqp_queue_table.sv "$work/" || fail "no queue table"
fi

cp rtl/dqp_queue_entry.sv rtl/dqp_select_read.sv scripts/conflict_fold_models.sv \
    scripts/conflict_fold_check.sv scripts/conflict_fold.sby "$work/" || fail "sources missing"

# PROOF
start=$(date +%s)
(cd "$work" && sby -f conflict_fold.sby > sby.log 2>&1) || true
elapsed=$(( $(date +%s) - start ))
log=$work/sby.log
status=$(grep -oE 'DONE \([A-Z]+' "$log" | tail -n 1 | cut -c 7- || true)

# A time-out, an undecided induction or a tool error is a failure in both modes.
if [[ $selftest -eq 1 ]]; then
    if [[ "$status" == "FAIL" ]] && grep -q "Assert failed" "$log"; then
        # The summary names no step for a failure in step 0.
        step=$(grep -oE 'failed assertion .* step [0-9]+' "$log" | grep -oE '[0-9]+$' | head -n 1 || true)
        echo "conflict-fold selftest: failed as expected at step ${step:-0} with $bad_case ($elapsed s)"
        exit 0
    fi
    fail "selftest: $bad_case gave ${status:-no verdict}, not a counterexample; see $log"
fi

if [[ "$status" == "PASS" ]] && grep -q "successful proof by k-induction" "$log"; then
    echo "conflict-fold: PASS, dequeue_conflict equals |(write_target & dequeue_use) in every state ($elapsed s)"
    exit 0
fi
grep -E "Assert failed|failed assertion|ERROR" "$log" | head -n 3 | sed 's/^/conflict-fold: /' || true
fail "${status:-no verdict}, see $log"
