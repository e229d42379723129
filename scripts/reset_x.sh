#!/usr/bin/env bash
# Usage: scripts/reset_x.sh DESIGN OUT, with DESIGN a netlist or "rtl"
set -euo pipefail
cd "$(dirname "$0")/.."

design=$1
out=$2
mkdir -p "$out"
log=$out/reset_x.log

# Four-state from the start: no flop or memory is given a value before its reset
scripts/netlist_sim.sh reset_x dqp_reset_x_tb tests/reset_x_tb.sv "$design" "$out"

verdict=$(grep -E "^RESET-X (PASS|FAIL)" "$log" | tail -n 1 || true)
if [[ "$verdict" != "RESET-X PASS"* ]]; then
    grep "^X at" "$log" | head -n 5 | cut -c 1-300 | sed 's/^/reset-x: /'
    echo "reset-x: FAIL ${verdict:-no verdict, see $log}"
    exit 1
fi
echo "reset-x: ${verdict#RESET-X }"
