#!/usr/bin/env bash
# Both simulations on broken copies of the tile's final netlist, each of which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

build="${BUILD:-build}"
netlist="${dec_tile_NETLIST:-$build/dec_tile/final.v}"
chains="${dec_tile_CHAINS:-$build/dec_tile/scan_chains.txt}"
passed=0
failed=0

result() {
    if [ "$1" -eq 0 ]; then
        echo "PASS selftest $2"
        passed=$((passed + 1))
    else
        echo "FAIL selftest $2"
        failed=$((failed + 1))
    fi
}

if [ ! -s "$netlist" ]; then
    result 1 "no tile netlist at $netlist"
    echo "$passed passed, $failed failed"
    exit 1
fi

# $1 netlist, $2 broken copy, $3 which break; prints what it changed
break_netlist() {
    python3 - "$@" <<'EOF'
import re
import sys

source, target, kind = sys.argv[1:4]
text = open(source).read()
cell = re.compile(r"^\s*(\w+_ASAP7_75t_[LR])\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
flops = []
for match in cell.finditer(text):
    pins = dict(pin.findall(match.group(3)))
    flops.append((match, match.group(2).lstrip("\\"), pins))

def replace(match, name, old, new):
    body = re.sub(r"\.%s\(\s*%s\s*\)" % (name, re.escape(old)), lambda found: ".%s(%s )" % (name, new),
                  match.group(0), count=1)
    return text[:match.start()] + body + text[match.end():]

if kind == "scan":
    # A flop in mid-chain takes the scan input of the flop before it, so its chain loses one flop
    driver = {pins["QN"]: (match, name, pins) for match, name, pins in flops if "SI" in pins}
    for match, name, pins in flops:
        if "SI" in pins and pins["SI"] in driver:
            before = driver[pins["SI"]]
            text = replace(match, "SI", pins["SI"], before[2]["SI"])
            print("%s takes SI from %s, the scan input of %s" % (name, before[2]["SI"], before[1]))
            break
    else:
        sys.exit("no flop whose scan input comes from another flop")
else:
    # The flop of out_valid takes its own output as its next state, so no reset reaches it
    for match, name, pins in flops:
        if name.startswith("out_valid$") and "QN" in pins:
            text = replace(match, "D", pins["D"], pins["QN"])
            print("%s takes D from its own QN %s" % (name, pins["QN"]))
            break
    else:
        sys.exit("no flop of out_valid")
open(target, "w").write(text)
EOF
}

# Scan chain with one scan input reconnected
mkdir -p $build/sim_scan/selftest
broken=$build/sim_scan/selftest/dec_tile_broken_chain.v
if change=$(break_netlist "$netlist" "$broken" scan); then
    output=$(dec_tile_NETLIST=$broken dec_tile_CHAINS=$chains bash checks/scan_shift.sh dec_tile)
    status=$?
    caught=$(grep -E '^FAIL dec_tile chain .*output follows' <<<"$output")
    if [ $status -eq 1 ] && [ -n "$caught" ]; then
        result 0 "broken chain caught ($change): $caught"
    else
        result 1 "broken chain not caught ($change), exit $status"
        echo "$output"
    fi
else
    result 1 "no chain to break in $netlist"
fi

# Output flop without reset
mkdir -p $build/sim_xcheck/selftest
broken=$build/sim_xcheck/selftest/dec_tile_no_reset.v
if change=$(break_netlist "$netlist" "$broken" reset); then
    output=$(dec_tile_NETLIST=$broken bash checks/xcheck.sh dec_tile.final)
    status=$?
    caught=$(grep -E '^FAIL dec_tile.final out_valid known' <<<"$output")
    if [ $status -eq 1 ] && [ -n "$caught" ]; then
        result 0 "flop without reset caught ($change): $caught"
    else
        result 1 "flop without reset not caught ($change), exit $status"
        echo "$output"
    fi
else
    result 1 "no out_valid flop to break in $netlist"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
