#!/usr/bin/env bash
# Usage: scripts/switchover.sh NETLIST OUT
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=$2
mkdir -p "$out"
log=$out/switchover.log

if [[ ! -s "$netlist" ]]; then
    echo "switchover: FAIL netlist $netlist not found"
    exit 1
fi
if ! python3 scripts/netlist_query.py "$netlist" probes > "$out/probes.svh" 2> "$out/probes.err"; then
    echo "switchover: FAIL $(cat "$out/probes.err")"
    exit 1
fi

# Flops start from random values, as silicon does, so that no X from an unreset data register
# stands in for a real fault. The four-state check covers the reset values.
scripts/netlist_sim.sh switchover dqp_switchover_tb tests/switchover_tb.sv "$netlist" "$out" -DCELLS_RANDOM_INIT

verdict=$(grep -E "^SWITCHOVER (PASS|FAIL)" "$log" | tail -n 1 || true)
if [[ "$verdict" != "SWITCHOVER PASS"* ]] || grep -q "SWITCHOVER FAIL" "$log"; then
    echo "switchover: FAIL ${verdict:-no verdict, see $log}"
    exit 1
fi
echo "switchover: ${verdict#SWITCHOVER }"
tail -n 1 "$log"
