#!/usr/bin/env bash
# Usage: scripts/physical_targets.sh DATABASE OUT [SPEF]
set -euo pipefail
cd "$(dirname "$0")/.."

database=$1
out=$2
spef=${3:-}
mkdir -p "$out"
openroad=${OPENROAD:-openroad -no_init -exit}

# One session for each mode and corner, because a session with several corners loaded mixes
# their clock latencies
status=0
first=1
for mode in FAST SLOW; do
    for corner in SS TT FF; do
        log=$out/${mode}_${corner}.log
        result=0
        env CHECK_DATABASE="$database" CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_SPEF="$spef" \
            CHECK_EDIT="${CHECK_EDIT:-}" timeout "${CHECK_TIMEOUT:-1800}" $openroad scripts/physical_targets.tcl \
            > "$log" 2>&1 || result=$?
        lines=$(grep "^physical:" "$log" || true)
        if [[ $first -eq 0 ]]; then
            lines=$(echo "$lines" | grep -E " $mode $corner |clock tree|not found" || true)
        fi
        [[ -n "$lines" ]] && echo "$lines"
        if [[ $result -ne 0 ]] || ! grep -q "^physical: PASS $mode $corner skew" "$log"; then
            status=1
            if ! grep -q "^physical: FAIL" "$log"; then
                echo "physical: FAIL $mode $corner did not finish (exit $result), see $log"
                tail -n 3 "$log"
            fi
        fi
        first=0
        # Without a database or a tree every session fails alike
        if grep -qE "^physical: FAIL (clock tree|database)" "$log"; then
            break 2
        fi
    done
done
if [[ $status -ne 0 ]]; then
    echo "physical: FAIL"
    exit 1
fi
echo "physical: PASS"
