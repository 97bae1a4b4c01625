#!/usr/bin/env bash
# Runs each of our own checks on a broken copy of its input and requires the planted fault to fail it.
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
work="$build/checks/own_selftest"
tile="$build/dec_tile"
top="$build/rx_cluster"
mkdir -p "$work"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit 1 and print a line that matches PATTERN
expect() {
    local name="$1" pattern="$2"
    shift 2
    local output status caught
    output="$("$@" 2>&1)"
    status=$?
    caught="$(grep -E -m1 "$pattern" <<<"$output")"
    if [ "$status" -eq 1 ] && [ -n "$caught" ]; then
        echo "PASS $name caught: $caught"
        passed=$((passed + 1))
    else
        echo "FAIL $name - not caught (exit $status)"
        grep -E '^(PASS|FAIL|OPEN|Error)|passed, ' <<<"$output" | head -20
        failed=$((failed + 1))
    fi
}

# first_of FILE...: the first file that exists
first_of() {
    local file
    for file in "$@"; do
        if [ -s "$file" ]; then
            echo "$file"
            return 0
        fi
    done
    return 1
}

no_input() {
    echo "FAIL $1 - no input to break: $2"
    failed=$((failed + 1))
}

# SLVT share: every RVT cell of the tile turned into its SLVT twin
tile_netlist="$(first_of "$tile/final.v" "$tile/synth.v")"
top_netlist="$(first_of "$top/final.v" "$top/synth.v")"
if [ -n "$tile_netlist" ] && [ -n "$top_netlist" ]; then
    sed -E 's/_ASAP7_75t_R([[:space:]])/_ASAP7_75t_SL\1/' "$tile_netlist" > "$work/slvt_tile.v"
    expect slvt_share '^FAIL dec_tile .*over 28%' \
        python3 checks/slvt_share.py --level "dec_tile=$work/slvt_tile.v" --level "rx_cluster=$top_netlist" \
        --top rx_cluster --targets checks/targets/own.toml
else
    no_input slvt_share "no netlist of both levels"
fi

# Pass-through: an inverter between the two flops of bit 5
if [ -n "$top_netlist" ]; then
    python3 - "$top_netlist" "$work/pass_inverter.v" <<'END'
import re
import sys

text = open(sys.argv[1]).read()
flop = re.search(r"\\u_pass\.pass_bit\[5\]\.u_stage2\s*\((.*?)\);", text, re.S)
connection = re.search(r"\.D\(([^)]*)\)", flop.group(1))
ports = flop.group(1).replace(connection.group(0), ".D(selftest_inverted)")
text = text[:flop.start(1)] + ports + text[flop.end(1):]
added = ("  wire selftest_inverted;\n"
         "  INVx1_ASAP7_75t_R selftest_inverter (.A(%s), .Y(selftest_inverted));\nendmodule"
         % connection.group(1))
text = re.sub(r"endmodule", lambda match: added, text, count=1)
open(sys.argv[2], "w").write(text)
END
    expect pass_through '^FAIL first_to_second_flop .*bit 5: .*selftest_inverter' \
        python3 checks/pass_through.py --netlist "$work/pass_inverter.v" --targets checks/targets/own.toml
else
    no_input pass_through "no netlist of the top"
fi

# Summed IR drop: both levels within their own share, 3.1% together on VSS
cat > "$work/ir_tile.json" <<'END'
{"checks": {"ir": {"items": [
  {"name": "drop/VDD", "status": "pass", "text": "0.8 % (at most 1), 5 mV at a (1, 2)"},
  {"name": "drop/VSS", "status": "pass", "text": "0.9 % (at most 1), 6 mV at b (1, 2)"}]}}}
END
cat > "$work/ir_top.json" <<'END'
{"checks": {"ir": {"items": [
  {"name": "drop/VDD", "status": "pass", "text": "1.9 % (at most 2), 12 mV at c (1, 2)"},
  {"name": "drop/VSS", "status": "pass", "text": "2.2 % (at most 2), 14 mV at d (1, 2)"}]}}}
END
expect ir_sum '^FAIL VSS 3\.100% .*over 3\.0%' \
    python3 checks/ir_sum.py --report "dec_tile=$work/ir_tile.json" --report "rx_cluster=$work/ir_top.json" \
    --targets checks/targets/own.toml
echo '{"checks": {}}' > "$work/ir_none.json"
expect ir_sum_missing '^FAIL rx_cluster - cannot read: .* has no ir check' \
    python3 checks/ir_sum.py --report "dec_tile=$work/ir_tile.json" --report "rx_cluster=$work/ir_none.json" \
    --targets checks/targets/own.toml

# Stage slack: a stage whose pattern names no register, then a clock too fast for the tile
if [ -z "${LAYOUT_TIMING:-}" ] || [ -z "${FLAT_TIMING:-}" ]; then
    echo "FAIL timing - LAYOUT_TIMING and FLAT_TIMING are not set; run make own-selftest"
    failed=$((failed + 1))
else
    database="$(first_of "$tile/final.odb" "$tile/placed.odb")"
    parasitics=placement
    if [ "$database" = "$tile/final.odb" ]; then
        parasitics="$tile/final.spef"
    fi
    if [ -n "$database" ]; then
        sed -E "s/^registers = \['\^u_syndrome/registers = ['^no_such_register', '^u_syndrome/" \
            checks/targets/dec_tile.toml > "$work/stages.toml"
        expect stage_slack_pattern '^FAIL stage\.syndrome .*matches no register' \
            env LEVEL=dec_tile DATABASE="$database" PARASITICS="$parasitics" SDC=constraints/dec_tile/func.sdc \
            TARGETS="$work/stages.toml" REPORT="$work/stage_slack.rpt" PENDING=signoff/pending \
            $LAYOUT_TIMING checks/stage_slack.tcl
        sed -E 's/^set period [0-9]+/set period 400/' constraints/dec_tile/func.sdc > "$work/tile_fast.sdc"
        expect stage_slack_negative '^FAIL stage\.[a-z_]+ -[0-9.]+ ps .*negative slack' \
            env LEVEL=dec_tile DATABASE="$database" PARASITICS="$parasitics" SDC="$work/tile_fast.sdc" \
            TARGETS=checks/targets/dec_tile.toml REPORT="$work/stage_slack.rpt" PENDING=signoff/pending \
            $LAYOUT_TIMING checks/stage_slack.tcl
    else
        no_input stage_slack "no database of the tile"
    fi

    # Flat timing: the top's hand-off constraints with a core clock too fast for it
    if [ -s "$top/final.v" ] && [ -s "$tile/final.v" ] && [ -s "$BUILD/views/rx_cluster/rx_cluster_func.sdc" ]; then
        sed -E 's/(create_clock -name clk -period )[0-9.]+/\1400/' "$BUILD/views/rx_cluster/rx_cluster_func.sdc" \
            > "$work/rx_cluster_func.sdc"
        expect flat_timing '^FAIL func\.setup\.SS -[0-9.]+ ps negative slack' \
            env TOP=rx_cluster TILE=dec_tile TOP_NETLIST="$top/final.v" TILE_NETLIST="$tile/final.v" \
            TOP_PARASITICS="$top/final.spef" TILE_PARASITICS="$tile/final.spef" \
            CONSTRAINTS="$work/rx_cluster_%s.sdc" MODE=func PENDING=signoff/pending $FLAT_TIMING checks/flat_timing.tcl
    else
        no_input flat_timing "no final netlist of both levels or no hand-off constraints"
    fi
fi

# A pending row that nothing fails
printf 'own.ir_sum.VDD  listed while it passes\n' > "$work/pending"
cat > "$work/ir_top_low.json" <<'END'
{"checks": {"ir": {"items": [
  {"name": "drop/VDD", "status": "pass", "text": "1.0 % (at most 2), 7 mV at c (1, 2)"},
  {"name": "drop/VSS", "status": "pass", "text": "1.0 % (at most 2), 7 mV at d (1, 2)"}]}}}
END
expect pending_row '^FAIL VDD - listed as own\.ir_sum\.VDD but passes' \
    python3 checks/ir_sum.py --report "dec_tile=$work/ir_tile.json" --report "rx_cluster=$work/ir_top_low.json" \
    --targets checks/targets/own.toml --pending "$work/pending"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
