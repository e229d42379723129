#!/usr/bin/env bash
# Usage: scripts/netlist_sim.sh NAME BENCH_TOP BENCH_FILE DESIGN OUT [IVERILOG_OPTION...]
# DESIGN is a netlist, or "rtl" for the sources that design.json lists.
set -euo pipefail
cd "$(dirname "$0")/.."

name=$1
bench_top=$2
bench_file=$3
design=$4
out=$5
shift 5
options=("$@")
limit=${SIM_TIMEOUT:-1800}

mkdir -p "$out"
log=$out/$name.log
: > "$log"
die() {
    echo "$name: FAIL $*" | tee -a "$log"
    exit 1
}

# CELL MODELS
# Combinational cells come from the kit. Every threshold flavor is simulated with the RVT model of
# the same cell, because the kit ships RVT models only.
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit=()
for group in AO INVBUF OA SIMPLE; do
    file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_*.v 2>/dev/null | head -n 1) || true
    [[ -n "$file" ]] || die "no kit model for $group cells in $cells"
    kit+=("$file")
done
macros=(sim/macros/*.v)

# DESIGN FILES
if [[ "$design" == rtl ]]; then
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
    [[ -s "$design" ]] || die "netlist $design not found"
    top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
    python3 scripts/netlist_query.py "$design" --top "$top" wrapper > "$out/wrapper.v" || die "cannot read the ports of $top in $design"
    sed -E -e 's/^(\s+[A-Za-z0-9]+_ASAP7_75t_)(L|SL|SRAM)\s/\1R /' \
        -e "s/^module $top\b/module ${top}_netlist/" "$design" > "$out/netlist.v"
    # Physical-only cells have no function and no kit model
    { grep -oE '^\s+(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$out/netlist.v" || true; } | sort -u \
        | awk '{ print "module " $1 " ();\nendmodule" }' > "$out/physical_cells.v"
    sources=("$out/netlist.v" "$out/wrapper.v" "$out/physical_cells.v")
fi

# BUILD
start=$(date +%s)
if ! iverilog -g2012 -I "$out" -s "$bench_top" -o "$out/$name.vvp" "${options[@]}" \
    tests/sequential_cells.v "${kit[@]}" "${macros[@]}" "${sources[@]}" "$bench_file" \
    > "$out/${name}_build.log" 2>&1; then
    grep -iE "error|syntax" "$out/${name}_build.log" | head -n 20
    die "build failed, see $out/${name}_build.log"
fi
built=$(date +%s)

# RUN
status=0
read -r -a plusargs <<< "${SIM_PLUSARGS:-}"
timeout "$limit" vvp -n "$out/$name.vvp" "${plusargs[@]}" >> "$log" 2>&1 || status=$?
finished=$(date +%s)
[[ $status -eq 124 ]] && die "simulation ran past $limit s"
[[ $status -ne 0 ]] && die "simulator exit status $status"
echo "$name: build $((built - start)) s, run $((finished - built)) s" >> "$log"
