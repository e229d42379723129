#!/usr/bin/env bash
# Usage: tb/run.sh [-j JOBS] [RUN_NAME_PATTERN | +PLUSARGS...]
set -euo pipefail
cd "$(dirname "$0")/.."

jobs=1
if [[ "${1:-}" == "-j" ]]; then
    jobs="$2"
    shift 2
fi
patterns=("$@")

build=${TB_BUILD:-build/tb}
mkdir -p "$build/logs"

# DESIGN FILES
json() {
    python3 -c "import json, sys; d = json.load(open('design.json')); v = eval(sys.argv[1]); print('\n'.join(map(str, v)) if isinstance(v, list) else v)" "$1"
}
mapfile -t rtl < <(json 'd["files"]')
mapfile -t macros < <(json 'd["macros"]')
mapfile -t bench < <(json 'd["bench"]["files"]')
mapfile -t runs < <(json 'd["bench"]["plusargs"]')
top=$(json 'd["bench"]["top"]')
period=$(json 'd["clocks"][0]["period_ns"]')

# Kit cells that the RTL instantiates (clock gates, scan flops, AO222, muxes). The files
# guard their shared primitives, so all of them can be read together.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit=("$cells"/asap7sc7p5t_*.v)

# WALKER COUNT
# TB_WALKERS builds the design at another walker count, in a folder of its own, and adds the
# count to every log name. Without it the design keeps its default, as in sign-off.
walkers=${TB_WALKERS:-}
obj="$build/obj"
suffix=""
options=()
if [[ -n "$walkers" ]]; then
    obj="$build/obj_walkers$walkers"
    suffix=",walkers=$walkers"
    options=(-GWALKERS="$walkers")
    mkdir -p "$obj"
    for i in "${!bench[@]}"; do
        if [[ "${bench[$i]}" == tb/dqp_tb.sv ]]; then
            sed 's/^  dqp_top dut (/  dqp_top #(.WALKERS (WALKERS)) dut (/' tb/dqp_tb.sv > "$obj/dqp_tb.sv"
            if ! grep -q 'dqp_top #(.WALKERS (WALKERS)) dut (' "$obj/dqp_tb.sv"; then
                echo "tb/run.sh: the design instance in tb/dqp_tb.sv was not found"
                exit 1
            fi
            bench[$i]="$obj/dqp_tb.sv"
        fi
    done
fi

# BUILD
echo "building $top$suffix"
verilator --binary --timing -j "${TB_THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --timescale 1ns/1ps --top-module "$top" --Mdir "$obj" "${options[@]}" \
    "${kit[@]}" "${macros[@]}" "${rtl[@]}" "${bench[@]}" > "$build/logs/build$suffix.log" 2>&1 || {
    grep -E "%Error" "$build/logs/build$suffix.log" | head -20
    echo "build failed, see $build/logs/build$suffix.log"
    exit 1
}

# RUNS
run_one() {
    local args="$1"
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')$suffix
    local log="$build/logs/$name.log"
    local start end status
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$obj/V$top" $args "+period_ns=$period" > "$log" 2>&1 || true
    end=$(date +%s.%N)
    # the verdict is the last line before the simulator's own closing report
    local last
    last=$(grep -vE '^(FIGURE |- )' "$log" | tail -n 1)
    status=FAIL
    if [[ "$last" == "BENCH PASS" ]] && ! grep -qE "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
        status=PASS
    fi
    printf "%-28s %s %6.1f s  %s\n" "$name" "$status" "$(awk "BEGIN { print $end - $start }")" \
        "$(grep -E '^BENCH FAIL' "$log" | head -n 1 || echo "$last")"
    grep -E "^FIGURE" "$log" | sed 's/^/    /' || true
}
export -f run_one
export build top period obj suffix

# A pattern that begins with + is a run of its own, given by its plusargs.
selected=()
for pattern in "${patterns[@]}"; do
    if [[ "$pattern" == +* ]]; then
        selected+=("$pattern")
    fi
done
for args in "${runs[@]}"; do
    if [[ ${#patterns[@]} -eq 0 ]]; then
        selected+=("$args")
        continue
    fi
    for pattern in "${patterns[@]}"; do
        if [[ "$pattern" != +* && "$args" == *"$pattern"* ]]; then
            selected+=("$args")
            break
        fi
    done
done

summary="$build/logs/summary$suffix.txt"
printf "%s\n" "${selected[@]}" | xargs -P "$jobs" -I {} bash -c 'run_one "$@"' _ {} | tee "$summary"
! grep -q " FAIL " "$summary"
