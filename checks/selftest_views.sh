#!/usr/bin/env bash
# Read-back of broken copies of the tile's views, one of each kind, and of made-up bench logs
set -uo pipefail
cd "$(dirname "$0")/.."

views="${VIEWS:?}"
out="${OUT:?}"
timer="${TIMER:?}"
platform="${PLATFORM:?}"
tile="$views/dec_tile"
broken="$out/dec_tile"
rm -rf "$out"
mkdir -p "$broken"
passed=0
failed=0

# expect NAME PATTERN COMMAND...: the command must exit 1 and print a line that matches PATTERN
expect() {
    local name="$1" pattern="$2"
    shift 2
    local output status caught
    output="$("$@" 2>&1)"
    status=$?
    echo "$output" > "$out/$name.log"
    caught="$(grep -E -m1 "$pattern" <<<"$output")"
    if [ "$status" -eq 1 ] && [ -n "$caught" ]; then
        echo "PASS $name caught: $caught"
        passed=$((passed + 1))
    else
        echo "FAIL $name - not caught (exit $status), log in $out/$name.log"
        failed=$((failed + 1))
    fi
}

# Unbroken views are links to the real ones
for view in "$tile"/*; do
    ln -sf "$(realpath "$view")" "$broken/$(basename "$view")"
done

# broken VIEW: an own copy of a view, to be edited
broken() {
    rm -f "$broken/$1"
    echo "$broken/$1"
}

# Latency report: the made-up logs pass, and each planted fault fails
logs="$out/latency"
mkdir -p "$logs"
if python3 checks/latency.py --logs "tests/cases/latency/run.*.log" --report "$logs/good.rpt" \
        --targets checks/targets/own.toml > "$out/latency_good.log" 2>&1 && [ -s "$logs/good.rpt" ]; then
    echo "PASS latency_good made-up logs give $(grep -c '^lane' "$logs/good.rpt") lanes in the report"
    passed=$((passed + 1))
else
    echo "FAIL latency_good - the made-up logs do not pass, log in $out/latency_good.log"
    failed=$((failed + 1))
fi
latency_case() {
    local name="$1" pattern="$2" edit="$3"
    mkdir -p "$logs/$name"
    cp tests/cases/latency/run.*.log "$logs/$name/"
    sed -i -E "$edit" "$logs/$name/run.test=sample.log"
    expect "latency_$name" "$pattern" python3 checks/latency.py --logs "$logs/$name/run.*.log" \
        --report "$logs/$name.rpt" --targets checks/targets/own.toml
}
latency_case no_lines '^FAIL lines\..*no LATENCY line' '/^LATENCY/d'
latency_case garbled '^FAIL parse\..*does not parse' 's/^(LATENCY lane=1 codewords=5) least=44/\1 least=4x4/'
latency_case decode '^FAIL run\..*latency lane 3 44 to 45' 's/^(LATENCY lane=3 .*) greatest=44/\1 greatest=45/'
latency_case pass_through '^FAIL run\..*pass-through 2 to 3' 's/^(LATENCY pass_through .*) greatest=2/\1 greatest=3/'

# GDS: the shapes of one pin taken out
gds="$(broken dec_tile.gds)"
python3 - "$tile/dec_tile.gds" "$gds" <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    shapes = top.shapes(index)
    for shape in list(shapes.each()):
        if shape.property(1) == "in_data[0]":
            shapes.erase(shape)
layout.write(sys.argv[2])
EOF
expect gds_pin '^FAIL dec_tile\.pin_names .*only in the LEF: in_data\[0\]' python3 checks/view_pins.py --level dec_tile \
    --lef "$broken/dec_tile.lef" --gds "$gds" --technology "$platform/KLayout/asap7.lyt"
ln -sf "$(realpath "$tile/dec_tile.gds")" "$gds"

# LEF: one pin moved by 10 nm
lef="$(broken dec_tile.lef)"
awk '/^  PIN in_data\[0\]$/ { pin = 1 } pin && $1 == "RECT" && !moved { $2 += 0.01; $4 += 0.01; moved = 1; $0 = "        " $0 } { print }' \
    "$tile/dec_tile.lef" > "$lef"
expect lef_pin '^FAIL dec_tile\.pin_shapes .*in_data\[0\]' python3 checks/view_pins.py --level dec_tile \
    --lef "$lef" --gds "$broken/dec_tile.gds" --technology "$platform/KLayout/asap7.lyt"
ln -sf "$(realpath "$tile/dec_tile.lef")" "$lef"

# read_session NAME PATTERN: the tile's netlist, SPEF and SDC as they now stand in the broken folder
read_session() {
    expect "$1" "$2" env ROLE=netlist LEVEL=dec_tile CORNER=SS NETLIST="$broken/dec_tile.v" \
        PARASITICS="$broken/dec_tile_slow.spef" CONSTRAINTS="$broken/dec_tile_func.sdc" PORTS= WORK="$out" \
        MACRO_LIBS= VIEW_LIBS= $timer checks/view_timing.tcl
}

# Netlist: one cell of a type that no library holds
netlist="$(broken dec_tile.v)"
sed -E '0,/^ *SDFHx1_ASAP7_75t_L /s//  SDFHx1_ASAP7_75t_Q /' "$tile/dec_tile.v" > "$netlist"
read_session netlist_link '^FAIL dec_tile\.SS\.netlist\.link .*SDFHx1_ASAP7_75t_Q'
ln -sf "$(realpath "$tile/dec_tile.v")" "$netlist"

# SPEF: one net named that the netlist does not have
spef="$(broken dec_tile_slow.spef)"
sed -E 's/^\*1 _00001_$/*1 _no_such_net_/' "$tile/dec_tile_slow.spef" > "$spef"
read_session spef_net '^FAIL dec_tile\.SS\.netlist\.spef\.dec_tile_slow\.spef .*Warning'
ln -sf "$(realpath "$tile/dec_tile_slow.spef")" "$spef"

# SDC: one port that the tile does not have
sdc="$(broken dec_tile_func.sdc)"
sed -E '0,/get_ports \{in_data\[0\]\}/s//get_ports {in_data[80]}/' "$tile/dec_tile_func.sdc" > "$sdc"
read_session sdc_port '^FAIL dec_tile\.SS\.netlist\.sdc\.dec_tile_func\.sdc .*in_data\[80\]'
ln -sf "$(realpath "$tile/dec_tile_func.sdc")" "$sdc"

# Liberty: the model's setup at in_data[0] made 100 ps easier, against the netlist at SS
liberty="$(broken dec_tile_slow.lib)"
python3 - "$tile/dec_tile_slow.lib" "$liberty" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
setup = text.index("timing_type : setup_rising;", text.index('pin("in_data[0]")'))
end = min(index for index in (text.find("timing()", setup), text.find("pin(", setup)) if index > 0)


def easier(values):
    numbers = re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group()) - 100), values.group(1))
    return "values(%s)" % numbers


open(sys.argv[2], "w").write(text[:setup] + re.sub(r"values\(([^)]*)\)", easier, text[setup:end]) + text[end:])
EOF
env ROLE=netlist LEVEL=dec_tile CORNER=SS NETLIST="$broken/dec_tile.v" PARASITICS="$broken/dec_tile_slow.spef" \
    CONSTRAINTS="$broken/dec_tile_func.sdc" PORTS="$out/netlist.ports" WORK="$out" MACRO_LIBS= VIEW_LIBS= \
    $timer checks/view_timing.tcl > "$out/liberty_netlist.log" 2>&1
env ROLE=model LEVEL=dec_tile CORNER=SS NETLIST="$broken/dec_tile.v" CONSTRAINTS="$broken/dec_tile_func.sdc" \
    PORTS="$out/model.ports" WORK="$out" MACRO_LIBS= VIEW_LIBS="$liberty" \
    $timer checks/view_timing.tcl > "$out/liberty_model.log" 2>&1
expect liberty_model '^FAIL dec_tile\.SS\.optimism .*in_data\[0\] setup' python3 checks/view_models.py --level dec_tile \
    --corner SS --netlist "$out/netlist.ports" --model "$out/model.ports" --liberty "$liberty" \
    --constraints "$broken/dec_tile_func.sdc" --targets checks/targets/own.toml

echo "views-selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
