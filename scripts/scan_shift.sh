#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh NETLIST OUT
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=$1
out=$2
mkdir -p "$out"
log=$out/scan_shift.log

if [[ ! -s "$netlist" ]]; then
    echo "scan-shift: FAIL netlist $netlist not found"
    exit 1
fi

# CHAINS FROM THE NETLIST
status=0
python3 scripts/netlist_query.py "$netlist" chains > "$out/chains.txt" 2>&1 || status=$?
if ! grep -q "^chain " "$out/chains.txt"; then
    echo "scan-shift: FAIL cannot trace the chains: $(tail -n 1 "$out/chains.txt")"
    exit 1
fi
awk '$3 == "length" { printf "        chain_length[%d] = %d;\n        chain_inverting[%d] = %d;\n", $2, $4, $2, $6 }' \
    "$out/chains.txt" > "$out/chains.svh"
python3 scripts/netlist_query.py "$netlist" probes > "$out/probes.svh"

# SHIFT
scripts/netlist_sim.sh scan_shift dqp_scan_shift_tb tests/scan_shift_tb.sv "$netlist" "$out"

verdict=$(grep -E "^SCAN (PASS|FAIL)" "$log" | tail -n 1 || true)
grep "missing" "$out/chains.txt" | sed 's/^/scan-shift: /' || true
if [[ "$verdict" != "SCAN PASS"* ]]; then
    echo "scan-shift: FAIL ${verdict:-no verdict, see $log}"
    exit 1
fi
if [[ $status -ne 0 ]]; then
    echo "scan-shift: FAIL $(grep -c missing "$out/chains.txt") chains missing; ${verdict#SCAN }"
    exit 1
fi
echo "scan-shift: ${verdict#SCAN }"
