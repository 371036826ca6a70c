#!/bin/bash
# Usage: LAYOUT_RUN="LAYOUT_TOOL OPTIONS" tests/scan_flush/run.sh
# Environment: OUT (build folder), RESULTS (the flow's results), ODB (a database
# other than the latest), FAULT (cut or swap) with FAULT_CHAIN and
# FAULT_POSITION, SEED, THREADS, SRAM_MASTERS (default the base's two).
# Through make: make scan-flush [FAULT=cut]
set -euo pipefail

OUT=${OUT:-build/dft/scan_flush}
RESULTS=${RESULTS:-build/flow/results/ihp-sg13g2/habu_sdu/base}
SEED=${SEED:-1}
THREADS=${THREADS:-4}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
HERE=tests/scan_flush

if [ -z "${LAYOUT_RUN:-}" ]; then
    echo "scan_flush: LAYOUT_RUN names no layout tool" >&2
    exit 1
fi

# Latest database of the flow
if [ -z "${ODB:-}" ]; then
    ODB=$(ls -t "$RESULTS"/{3_place,4_cts,5_route,6_final}.odb 2>/dev/null | head -1 || true)
fi
if [ -z "${ODB:-}" ] || [ ! -f "$ODB" ]; then
    echo "scan_flush: no placed or routed database in $RESULTS" >&2
    exit 1
fi
CHAINS_FILE=$RESULTS/scan_chains.txt
if [ ! -f "$CHAINS_FILE" ]; then
    echo "scan_flush: $CHAINS_FILE is missing" >&2
    exit 1
fi
mkdir -p "$OUT"
echo "scan_flush: database $ODB${FAULT:+, fault $FAULT}"

# Netlist
ODB_FILE=$ODB NETLIST_FILE=$OUT/habu_sdu.v FAULT=${FAULT:-} \
    $LAYOUT_RUN $HERE/write_netlist.tcl > "$OUT/netlist.log" 2>&1 ||
    { tail -20 "$OUT/netlist.log"; exit 1; }
grep 'fault:' "$OUT/netlist.log" || true

# Cell models from the slow Liberty; the clock gate's is our own
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch \
    $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
    write_verilog -noattr $OUT/cells.v" > "$OUT/cells.log" 2>&1 ||
    { tail -20 "$OUT/cells.log"; exit 1; }

# Chain lengths: positions 0 to n-1 of each of the eight chains
LENGTHS=$(awk -F'\t' '
    !/^#/ && NF >= 4 {
        if ($2 != count[$1] + 0) { print "chain " $1 ": position " $2 " out of order" > "/dev/stderr"; bad = 1 }
        count[$1]++
    }
    END {
        for (chain = 0; chain < 8; chain++) {
            if (!(chain in count)) { print "chain " chain ": missing" > "/dev/stderr"; bad = 1 }
            printf "+length_%d=%d ", chain, count[chain]
        }
        if (length(count) != 8) { print "chains: " length(count) ", not 8" > "/dev/stderr"; bad = 1 }
        exit bad
    }' "$CHAINS_FILE")
echo "scan_flush: $LENGTHS"

# Build and run
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS=()
for sram in ${SRAM_MASTERS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}; do
    SRAM_MODELS+=("$SRAM/$sram.v")
done
rm -rf "$OUT/obj"
verilator --binary --timing -j "$THREADS" --build-jobs "$THREADS" \
    -DFUNCTIONAL --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_flush_tb --Mdir "$OUT/obj" -o scan_flush_tb \
    $HERE/scan_flush_tb.sv $HERE/sg13g2_slgcp_1.v "$OUT/cells.v" \
    "${SRAM_MODELS[@]}" $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    "$OUT/habu_sdu.v" > "$OUT/build.log" 2>&1 ||
    { grep -E '%Error' "$OUT/build.log" | head -20; exit 1; }

set +e
"$OUT/obj/scan_flush_tb" +verilator+rand+reset+2 +verilator+seed+"$SEED" \
    $LENGTHS +seed="$SEED" > "$OUT/sim.log" 2>&1
status=$?
set -e
grep -E '^scan_flush|SCAN FLUSH' "$OUT/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN FLUSH PASS' "$OUT/sim.log"; then
    echo "scan_flush: failed (exit $status), log in $OUT/sim.log"
    exit 1
fi
