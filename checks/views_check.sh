#!/usr/bin/env bash
# Read-back of the hand-off views of each level named, each view with the tool that would use it
# Usage: checks/views_check.sh LEVEL...; VIEWS, OUT, TIMER and PLATFORM come from make.
set -uo pipefail
cd "$(dirname "$0")/.."

views="${VIEWS:?}"
out="${OUT:?}"
timer="${TIMER:?}"
platform="${PLATFORM:?}"
mkdir -p "$out"
passed=0
failed=0

# step NAME COMMAND...: runs one step with its output in OUT/NAME.log and shows its result lines
step() {
    local name="$1"
    shift
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    grep -E '^(PASS|FAIL|OPEN|note)' "$out/$name.log"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        echo "FAIL $name - exit $status, log in $out/$name.log"
        failed=$((failed + 1))
    fi
}

declare -A view_name=([SS]=slow [TT]=typical [FF]=fast)

for level in "$@"; do
    folder="$views/$level"

    # LEF against GDS
    step "${level}_pins" python3 checks/view_pins.py --level "$level" --lef "$folder/$level.lef" \
        --gds "$folder/$level.gds" --technology "$platform/KLayout/asap7.lyt"

    # The top reads the tile's timing model of the corner and the kit's SRAM model
    macro_libs() {
        if [ "$level" != dec_tile ]; then
            echo "$platform/lib/NLDM/fakeram7_64x256.lib"
        fi
    }
    view_libs() {
        if [ "$level" != dec_tile ]; then
            echo "$views/dec_tile/dec_tile_$1.lib"
        fi
    }

    # Netlist, SPEF and both modes' SDC as written
    step "${level}_read" env ROLE=netlist LEVEL="$level" CORNER=SS NETLIST="$folder/$level.v" \
        PARASITICS="$folder/${level}_slow.spef" CONSTRAINTS="$folder/${level}_func.sdc $folder/${level}_shift.sdc" \
        PORTS= WORK="$out" MACRO_LIBS="$(macro_libs)" VIEW_LIBS="$(view_libs slow)" \
        $timer checks/view_timing.tcl

    # Timing model against netlist and SPEF at each corner, one session at a time
    for corner in SS TT FF; do
        name="${view_name[$corner]}"
        step "${level}_${corner}_netlist" env ROLE=netlist LEVEL="$level" CORNER="$corner" NETLIST="$folder/$level.v" \
            PARASITICS="$folder/${level}_$name.spef" CONSTRAINTS="$folder/${level}_func.sdc" \
            PORTS="$out/${level}_${corner}_netlist.ports" WORK="$out" MACRO_LIBS="$(macro_libs)" \
            VIEW_LIBS="$(view_libs "$name")" $timer checks/view_timing.tcl
        step "${level}_${corner}_model" env ROLE=model LEVEL="$level" CORNER="$corner" NETLIST="$folder/$level.v" \
            CONSTRAINTS="$folder/${level}_func.sdc" PORTS="$out/${level}_${corner}_model.ports" WORK="$out" \
            MACRO_LIBS= VIEW_LIBS="$folder/${level}_$name.lib" $timer checks/view_timing.tcl
        step "${level}_${corner}_compare" python3 checks/view_models.py --level "$level" --corner "$corner" \
            --netlist "$out/${level}_${corner}_netlist.ports" --model "$out/${level}_${corner}_model.ports" \
            --liberty "$folder/${level}_$name.lib" --constraints "$folder/${level}_func.sdc" \
            --targets checks/targets/own.toml
    done
done

echo "views-check: $passed steps passed, $failed failed"
[ "$failed" -eq 0 ]
