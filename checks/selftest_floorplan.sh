#!/usr/bin/env bash
# Runs the floorplan check on a copy of a floorplan DEF whose clk pin is moved to the north edge.
set -euo pipefail
cd "$(dirname "$0")/.."

level="${1:-dec_tile}"
build="${BUILD:-build}"
source_def="${2:-$build/$level/floorplan.def}"
work=$build/checks
broken="$work/selftest_$level.def"
mkdir -p "$work"

if [ ! -s "$source_def" ]; then
    echo "FAIL selftest - no floorplan DEF at $source_def"
    exit 1
fi

# mirror clk about the die's horizontal centre line
awk '
    /^DIEAREA/ {
        for (i = 3; i <= NF; i += 4) {
            if (low == "" || $(i + 1) < low) low = $(i + 1)
            if (high == "" || $(i + 1) > high) high = $(i + 1)
        }
    }
    /^PINS/ { in_pins = 1 }
    /^END PINS/ { in_pins = 0 }
    in_pins && /^ *- clk / { in_clk = 1 }
    in_clk && match($0, /(PLACED|FIXED) \( -?[0-9]+ -?[0-9]+ \) (N|FS)/) {
        split(substr($0, RSTART, RLENGTH), field, " ")
        mirrored = (field[6] == "N") ? "FS" : "N"
        replacement = field[1] " ( " field[3] " " (low + high - field[4]) " ) " mirrored
        $0 = substr($0, 1, RSTART - 1) replacement substr($0, RSTART + RLENGTH)
        moved = 1
    }
    in_clk && /;/ { in_clk = 0 }
    { print }
    END { if (!moved) exit 3 }
' "$source_def" > "$broken" || {
    echo "FAIL selftest - no placed clk pin in $source_def to move"
    exit 1
}

set +e
output="$(python3 checks/floorplan_targets.py --level "$level" --def "$broken" \
    --settings "flow/$level/settings.tcl" --targets "checks/targets/$level.toml")"
status=$?
set -e

caught="$(grep -E '^FAIL pin_side\.[a-z_]+ .*clk on north' <<<"$output" || true)"
if [ "$status" -eq 1 ] && [ -n "$caught" ]; then
    echo "PASS selftest clk moved from the south to the north edge was caught: $caught"
    exit 0
fi
echo "FAIL selftest - clk moved to the north edge was not caught (exit $status)"
echo "$output"
exit 1
