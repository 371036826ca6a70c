#!/bin/bash
# Usage: SIM_RUN="SIMULATOR COMMAND" tests/xcheck/run.sh, or make xcheck [FAULT=no_reset]
# Runs the RTL with the memory words of the rays written and with all memory
# left unknown, and a synthesized netlist (NETLIST) with the words written.
# Environment: OUT (build folder), SEED, NETLIST, RTL_FILES (default
# rtl/*.sv), SRAM_MASTERS (default the base's two), and for a fault
# FAULT=no_reset with FAULT_FILE (an RTL file's name) and FAULT_REGISTER (a
# register that it resets), which runs the RTL alone.
set -euo pipefail

OUT=${OUT:-build/dft/xcheck}
SEED=${SEED:-1}
HERE=tests/xcheck
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

if [ -z "${SIM_RUN:-}" ]; then
    echo "xcheck: SIM_RUN names no simulator" >&2
    exit 1
fi
mkdir -p "$OUT"

# RTL, or a copy of it with one register left out of its reset
read -r -a RTL_LIST <<< "${RTL_FILES:-$(echo rtl/*.sv)}"
if [ -n "${FAULT:-}" ]; then
    if [ "$FAULT" != no_reset ]; then
        echo "xcheck: unknown fault $FAULT (no_reset)" >&2
        exit 1
    fi
    FAULT_FILE=${FAULT_FILE:-sdu_axil.sv}
    FAULT_REGISTER=${FAULT_REGISTER:-s_axil_bvalid}
    RTL_DIR=$OUT/rtl
    rm -rf "$RTL_DIR"
    mkdir -p "$RTL_DIR"
    cp "${RTL_LIST[@]}" "$RTL_DIR"/
    source_file=""
    for file in "${RTL_LIST[@]}"; do
        if [ "$(basename "$file")" = "$FAULT_FILE" ]; then
            source_file=$file
        fi
    done
    if [ -z "$source_file" ]; then
        echo "xcheck: $FAULT_FILE is not among the RTL files" >&2
        exit 1
    fi
    # The first assignment of the register is the one in its reset branch
    awk -v register="$FAULT_REGISTER" '
        !done && $1 == register && $2 == "<=" { print "            // reset of " register " left out"; done = 1; next }
        { print }
        END { if (!done) exit 1 }' "$source_file" > "$RTL_DIR/$FAULT_FILE" ||
        { echo "xcheck: $FAULT_REGISTER is not assigned in $source_file" >&2; exit 1; }
    echo "xcheck: fault: reset of $FAULT_REGISTER in $FAULT_FILE left out"
    diff "$source_file" "$RTL_DIR/$FAULT_FILE" || true
    RTL_LIST=("$RTL_DIR"/*.sv)
    NETLIST=
fi

# File list: testbench, design, the kit's models of its cells and SRAMs
file_list() {
    echo "+define+FUNCTIONAL"
    echo "-nospecify"
    echo "$HERE/xcheck_tb.sv"
    printf '%s\n' "$@"
    echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for sram in ${SRAM_MASTERS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}; do
        echo "$KIT/sg13g2_sram/verilog/$sram.v"
    done
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
}
file_list "${RTL_LIST[@]}" > "$OUT/rtl.f"
runs=("rtl load")
if [ -z "${FAULT:-}" ]; then
    runs+=("rtl unknown")
fi
if [ -n "${NETLIST:-}" ]; then
    if [ ! -f "$NETLIST" ]; then
        echo "xcheck: netlist $NETLIST is missing" >&2
        exit 1
    fi
    file_list "$NETLIST" > "$OUT/netlist.f"
    runs+=("netlist load")
fi

failed=0
for run in "${runs[@]}"; do
    read -r design memories <<< "$run"
    log=$OUT/${design}_$memories.log
    set +e
    $SIM_RUN -f "$OUT/$design.f" --top xcheck_tb --seed "$SEED" +memories="$memories" > "$log" 2>&1
    status=$?
    set -e
    if [ "$status" -eq 0 ] && grep -q '^XCHECK PASS' "$log"; then
        echo "xcheck: $design, memories $memories: $(grep '^XCHECK PASS' "$log")"
    else
        echo "xcheck: $design, memories $memories: failed (exit $status), log in $log"
        grep -E '^xcheck|XCHECK|ERROR|FATAL|rror:' "$log" | head -30 || true
        failed=1
    fi
done
exit $failed
