#!/bin/bash
# Usage: tools/eqcheck.sh synth|layout ...
# Proves the synthesized netlist (synth) and the netlist of the latest layout
# database (layout) equal to the RTL with gatesyn's reference and eqcheck.
# Environment: LAYOUT_RUN (layout tool and its options for a Tcl script),
# OUT, NETLIST, RESULTS, ODB (a database other than the latest), THREADS,
# RTL_FILES (default rtl/*.sv), SRAM_MASTERS (default the base's two),
# BUDGET_S, and FAULT=swap_outputs for a netlist copy with two outputs swapped.
set -uo pipefail

OUT=${OUT:-build/dft/eqcheck}
NETLIST=${NETLIST:-build/synth/habu_sdu.v}
RESULTS=${RESULTS:-build/flow/results/ihp-sg13g2/habu_sdu/base}
THREADS=${THREADS:-4}
BUDGET_S=${BUDGET_S:-1800}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Slow-corner Liberty of the cells and both SRAMs, as in synthesis
SRAM_LIB=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
LIBERTY=(
    "$(readlink -f "$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")"
)
for sram in ${SRAM_MASTERS:-RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}; do
    LIBERTY+=("$(readlink -f "$SRAM_LIB/${sram}_slow_1p08V_125C.lib")")
done
read -r -a RTL_LIST <<< "${RTL_FILES:-$(echo rtl/*.sv)}"

# eqcheck refuses paths through symbolic links and inputs in its working
# folder, so it runs in the real build folder with its inputs in in/
prove() {
    local kind=$1
    local work
    mkdir -p "$OUT"
    work=$(readlink -f "$OUT")/$kind
    rm -rf "$work"
    mkdir -p "$work/in"

    local remove_port=()
    local constants=""
    if [ "$kind" = layout ]; then
        remove_port=(--remove-port scan_out)
        constants="constants: {scan_en: 0}"
    fi

    # Reference from the RTL
    local lib_options=()
    local lib
    for lib in "${LIBERTY[@]}"; do
        lib_options+=(--lib "$lib")
    done
    gatesyn ref --top habu_sdu "${lib_options[@]}" --threads "$THREADS" \
        "${remove_port[@]}" --findings "$work/in/findings.txt" -o "$work/in/ref.v" \
        "${RTL_LIST[@]}" > "$work/ref.log" 2>&1 ||
        { tail -20 "$work/ref.log"; return 1; }
    grep -E '^(x|z|undriven|full_case|parallel_case|latch|stop) ' "$work/in/findings.txt" |
        sed "s/^/eqcheck $kind: reference finding: /"

    # Netlist
    case $kind in
        synth)
            cp "$(readlink -f "$NETLIST")" "$work/in/net.v" || return 1
            echo "eqcheck $kind: netlist $NETLIST"
            ;;
        layout)
            local odb=${ODB:-}
            if [ -z "$odb" ]; then
                odb=$(ls -t "$RESULTS"/{3_place,4_cts,5_route,6_final}.odb 2>/dev/null | head -1)
            fi
            if [ -z "$odb" ] || [ ! -f "$odb" ]; then
                echo "eqcheck $kind: no placed or routed database in $RESULTS"
                return 1
            fi
            ODB_FILE=$(readlink -f "$odb") NETLIST_FILE=$work/in/net.v \
                $LAYOUT_RUN tools/eqcheck_netlist.tcl > "$work/netlist.log" 2>&1 ||
                { tail -20 "$work/netlist.log"; return 1; }
            echo "eqcheck $kind: netlist of $odb"
            ;;
        *)
            echo "eqcheck: unknown netlist kind $kind (synth or layout)"
            return 1
            ;;
    esac

    if [ -n "${FAULT:-}" ]; then
        if [ "$FAULT" != swap_outputs ]; then
            echo "eqcheck: unknown fault $FAULT (swap_outputs)"
            return 1
        fi
        sed -i -e 's/(smp_out\[0\])/(smp_out_swap)/' -e 's/(smp_out\[1\])/(smp_out[0])/' \
            -e 's/(smp_out_swap)/(smp_out[1])/' "$work/in/net.v"
        echo "eqcheck $kind: fault: drivers of smp_out[0] and smp_out[1] swapped"
    fi

    # Synthesis stages guide the search
    cp -r "$(readlink -f "$(dirname "$NETLIST")")/stages" "$work/in/stages" || return 1

    local liberty_list
    liberty_list=$(printf "'%s', " "${LIBERTY[@]}")
    sed -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@CONSTANTS@|$constants|" \
        -e "s|@THREADS@|$THREADS|" -e "s|@BUDGET@|$BUDGET_S|" tools/eqcheck.yaml > "$work/job.yaml"

    local start=$SECONDS
    (cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1
    local status=$?
    echo "eqcheck $kind: $(grep -o "Verdict: .*" "$work/eqcheck.out" | tail -1)"
    echo "eqcheck $kind: exit $status after $((SECONDS - start)) s, log in $work"
    return $status
}

failed=0
for kind in "$@"; do
    prove "$kind" || failed=1
done
exit $failed
