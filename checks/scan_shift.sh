#!/usr/bin/env bash
# Scan shift simulation through every chain of each level's final netlist
set -uo pipefail
cd "$(dirname "$0")/.."

# Levels named, or both. The make rules set SIMULATE, SIM_CELLS and LANES, and may move LEVEL_NETLIST
# and LEVEL_CHAINS from BUILD/LEVEL/final.v and BUILD/LEVEL/scan_chains.txt (BUILD is build unless set).
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    levels=(dec_tile rx_cluster)
fi
build="${BUILD:-build}"
work=$build/sim_scan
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
    local variable=${1}_NETLIST
    echo "${!variable:-$build/$1/final.v}"
}

chains_of() {
    local variable=${1}_CHAINS
    echo "${!variable:-$build/$1/scan_chains.txt}"
}

if [ -z "${SIMULATE:-}" ] || [ ! -s "${SIM_CELLS:-}" ]; then
    fail "setup: SIMULATE and the cell models SIM_CELLS come from the make rules (make scan-shift)"
    echo "$passed passed, $failed failed"
    exit 1
fi

for level in "${levels[@]}"; do
    netlist=$(netlist_of "$level")
    chains=$(chains_of "$level")
    out=$work/$level
    mkdir -p "$out"

    # Inputs
    missing=0
    for file in "$netlist" "$chains"; do
        if [ ! -s "$file" ]; then
            fail "$level: no $file"
            missing=1
        fi
    done
    list=$out/files.f
    echo "$SIM_CELLS" > "$list"
    case $level in
        dec_tile) ;;
        rx_cluster)
            # The tiles are macros here and run on the tile's own netlist
            tile=$(netlist_of dec_tile)
            if [ ! -s "$tile" ]; then
                fail "$level: no tile netlist $tile"
                missing=1
            fi
            echo "package sim_sizes; localparam int LANES = ${LANES:-8}; endpackage" > "$out/sizes.sv"
            printf '%s\n' models/fakeram7_64x256.v "$tile" "$out/sizes.sv" >> "$list"
            ;;
        *)
            fail "$level: no such level"
            continue
            ;;
    esac
    if [ $missing -ne 0 ]; then
        continue
    fi
    printf '%s\n' "$netlist" tb/scan/scan_shifter.sv "tb/scan/${level}_scan_tb.sv" >> "$list"

    # Shift
    log=$out/sim.log
    start=$(date +%s)
    simulate "$list" "${level}_scan_tb" "$log" "+chains=$chains"
    status=$?
    seconds=$(($(date +%s) - start))
    grep -E '^(PASS|FAIL) ' "$log" | sed -E "s/^(PASS|FAIL) /\1 $level /"
    summary=$(grep -E '^scan shift: [0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
    if [ -z "$summary" ]; then
        fail "$level: the simulation ended without a verdict (exit $status), see $log"
        continue
    fi
    read -r level_passed level_failed < <(sed -E 's/^scan shift: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/' <<<"$summary")
    passed=$((passed + level_passed))
    failed=$((failed + level_failed))
    if [ "$status" -ne 0 ] && [ "$level_failed" -eq 0 ]; then
        fail "$level: the simulator exited with $status, see $log"
    fi
    echo "$level: $netlist with $chains, $seconds s"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
