#!/bin/bash
# Runs of the top bench with the lane counters' probes bound in
# Usage: counter_probe.sh FOLDER RX_CLUSTER_SOURCE [TEST...]; every run of the design's bench without tests.
# SIMULATE and SIM_CELLS come from make.
set -u
folder=$1
top_source=$2
shift 2
mkdir -p "$folder"

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  mapfile -t tests < <(jq -r '.bench.plusargs[]' designs/rx_cluster.json | sed 's/^+test=//')
fi
if [ ${#tests[@]} -eq 0 ]; then
  echo "FAIL counter probe: no bench runs found in designs/rx_cluster.json"
  exit 1
fi

# file list: cell models, the design with its top possibly replaced, the bench and then the probe
{
  echo "$SIM_CELLS"
  jq -r '.files[]' designs/rx_cluster.json | sed "s#^rtl/top/rx_cluster.v\$#$top_source#"
  echo models/fakeram7_64x256.v
  echo tb/top/rx_cluster_tb.sv
  echo tb/top/counter_probe.sv
} > "$folder/files.f"

LIST=$folder/files.f
TOP=rx_cluster_tb
export LIST TOP
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$folder/$test.log
  eval "$SIMULATE +test=$test" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  probe=$(grep -E '^counter probe: ' "$log" | tail -n 1)
  echo "$test: ${verdict:-no verdict} (exit $status); ${probe:-no probe line}"
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && echo "$probe" | grep -q '^counter probe: 8 lanes watched, 0 events lost'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "counter probe: $passed passed, $failed failed"
[ $failed -eq 0 ]
