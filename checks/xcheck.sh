#!/usr/bin/env bash
# Four-state simulation of each level's netlists: no control output unknown after reset
set -uo pipefail
cd "$(dirname "$0")/.."

# Runs are LEVEL.STAGE, the synthesized netlist (synth) or the final one (final). The make rules
# set SIMULATE, SIM_CELLS and LANES, and may move LEVEL_SYNTH and LEVEL_NETLIST from their places
# in BUILD/LEVEL (BUILD is build unless set).
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(dec_tile.synth rx_cluster.synth dec_tile.final rx_cluster.final)
fi
build="${BUILD:-build}"
work=$build/sim_xcheck
passed=0
failed=0

fail() {
    echo "FAIL $*"
    failed=$((failed + 1))
}

# $SIMULATE names the file list and the bench top as $LIST and $TOP
simulate() {
    local list=$1 top=$2 log=$3
    shift 3
    LIST=$list TOP=$top eval "$SIMULATE" '"$@"' > "$log" 2>&1
}

netlist_of() {
    local level=$1 stage=$2 variable
    if [ "$stage" = synth ]; then
        variable=${level}_SYNTH
        echo "${!variable:-$build/$level/synth.v}"
    else
        variable=${level}_NETLIST
        echo "${!variable:-$build/$level/final.v}"
    fi
}

if [ -z "${SIMULATE:-}" ] || [ ! -s "${SIM_CELLS:-}" ]; then
    fail "setup: SIMULATE and the cell models SIM_CELLS come from the make rules (make xcheck)"
    echo "$passed passed, $failed failed"
    exit 1
fi

for run in "${runs[@]}"; do
    level=${run%.*}
    stage=${run#*.}
    netlist=$(netlist_of "$level" "$stage")
    out=$work/$run
    mkdir -p "$out"
    if [ "$stage" != synth ] && [ "$stage" != final ]; then
        fail "$run: no such stage"
        continue
    fi

    # Inputs
    list=$out/files.f
    echo "$SIM_CELLS" > "$list"
    missing=0
    if [ ! -s "$netlist" ]; then
        fail "$run: no netlist $netlist"
        missing=1
    fi
    case $level in
        dec_tile) ;;
        rx_cluster)
            # The tiles are macros here: their RTL under the synthesized top, their final netlist
            # under the final one
            if [ "$stage" = synth ]; then
                tile=$(jq -r '.files[]' designs/dec_tile.json)
            else
                tile=$(netlist_of dec_tile final)
            fi
            for file in $tile; do
                if [ ! -s "$file" ]; then
                    fail "$run: no tile source $file"
                    missing=1
                fi
            done
            echo "package sim_sizes; localparam int LANES = ${LANES:-8}; endpackage" > "$out/sizes.sv"
            printf '%s\n' models/fakeram7_64x256.v $tile "$out/sizes.sv" >> "$list"
            ;;
        *)
            fail "$run: no such level"
            continue
            ;;
    esac
    if [ $missing -ne 0 ]; then
        continue
    fi
    printf '%s\n' "$netlist" "tb/xcheck/${level}_xcheck_tb.sv" >> "$list"

    # Reset and idle
    log=$out/sim.log
    start=$(date +%s)
    simulate "$list" "${level}_xcheck_tb" "$log"
    status=$?
    seconds=$(($(date +%s) - start))
    grep -E '^(PASS|FAIL) ' "$log" | sed -E "s/^(PASS|FAIL) /\1 $run /"
    summary=$(grep -E '^four-state: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        fail "$run: the simulation ended without a verdict (exit $status), see $log"
        continue
    fi
    read -r run_passed run_failed < <(sed -E 's/^four-state: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/' <<<"$summary")
    passed=$((passed + run_passed))
    failed=$((failed + run_failed))
    if [ "$status" -ne 0 ] && [ "$run_failed" -eq 0 ]; then
        fail "$run: the simulator exited with $status, see $log"
    fi
    echo "$run: $netlist, $seconds s"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
