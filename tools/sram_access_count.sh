#!/usr/bin/env bash
# SRAM accesses of the workload run, counted cycle by cycle in a window, for
# scripts/handoff_power.py. Builds the bench of one stepping in Verilator
# with tb/power/sram_access_count.sv bound into the SRAM wrappers, runs the
# workload as sign-off's power run does (+verilator+seed+1 +test=workload
# +period_ns=PERIOD), and keeps the run's log, whose SRAM_ACCESS lines give
# each SRAM's reads and writes inside (FROM_NS, TO_NS].
#
#   tools/sram_access_count.sh STEPPING PERIOD_NS FROM_NS TO_NS LOG [DESIGN]
#
# STEPPING is a or b (b: make stepping-b-sources first). DESIGN (default
# habu_sdu, the base) picks the design file designs/DESIGN_STEPPING.json, whose
# files, bench and macros are built; habu_sdu_1k is the four-bank derivative.
# The build goes beside LOG. Fails when the build or the run fails, when the
# run does not end with BENCH PASS, or when no SRAM_ACCESS line is printed.
set -u
cd "$(dirname "$0")/.."
if [[ $# -ne 5 && $# -ne 6 ]]; then
    echo "usage: tools/sram_access_count.sh a|b PERIOD_NS FROM_NS TO_NS LOG [DESIGN]" >&2
    exit 2
fi
stepping=$1 period_ns=$2 from_ns=$3 to_ns=$4 log=$5 design_name=${6:-habu_sdu}
design=designs/${design_name}_$stepping.json
if [[ ! -f $design ]]; then
    echo "sram_access_count: $design is missing" >&2
    exit 1
fi
if [[ $stepping == b ]] && ! make -s stepping-b-sources > /dev/null; then
    echo "sram_access_count: make stepping-b-sources failed" >&2
    exit 1
fi
# the kit's models of the design file's SRAMs
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
mapfile -t macros < <(python3 -c 'import json,sys; [print(m) for m in json.load(open(sys.argv[1]))["macros"]]' "$design")
if [[ ${#macros[@]} -eq 0 ]]; then
    echo "sram_access_count: $design names no macro" >&2
    exit 1
fi
models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in "${macros[@]}"; do
    models+=("$kit/sg13g2_sram/verilog/$macro.v")
done
models+=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v")
for model in "${models[@]}"; do
    if [[ ! -f $model ]]; then
        echo "sram_access_count: $model is missing" >&2
        exit 1
    fi
done
mapfile -t sources < <(python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); [print(f) for f in d["files"] + d["bench"]["files"]]' "$design")
dir=$(dirname "$log")/obj_$stepping
mkdir -p "$dir" "$(dirname "$log")"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL \
        --top habu_sdu_tb -Mdir "$dir" -o sim "${sources[@]}" tb/power/sram_access_count.sv "${models[@]}" \
        > "$dir/build.log" 2>&1; then
    echo "sram_access_count: build failed ($dir/build.log)" >&2
    grep -E '%Error' "$dir/build.log" | head -5 >&2
    exit 1
fi
timeout 600 "$dir/sim" +verilator+seed+1 +test=workload "+period_ns=$period_ns" \
    "+count_from_ns=$from_ns" "+count_to_ns=$to_ns" > "$log" 2>&1
status=$?
last=$(grep -v '^- ' "$log" | grep -v '^SRAM_ACCESS' | grep -v '^[[:space:]]*$' | tail -n 1)
if [[ $status -ne 0 || $last != "BENCH PASS" ]] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo "sram_access_count: the workload run failed (exit $status, $log)" >&2
    exit 1
fi
if ! grep -q '^SRAM_ACCESS' "$log"; then
    echo "sram_access_count: the run printed no SRAM_ACCESS line ($log)" >&2
    exit 1
fi
grep '^SRAM_ACCESS' "$log"
