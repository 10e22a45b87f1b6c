#!/bin/bash
# Link unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/link}
mkdir -p "$out"
passed=0
failed=0
lint="verilator --lint-only -Wall -Irtl/common rtl/common/olt_lint.vlt rtl/common/olt_pkg.sv"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "  pass: $2"
  else
    failed=$((failed + 1))
    echo "  FAIL: $2"
  fi
}

for tool in verilator yosys python3; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool is not on PATH"
    record 1 "tool $tool"
  fi
done

# Lint and parse both units
for top in link_rx link_tx; do
  echo "lint $top"
  $lint "rtl/link/$top.sv" > "$out/lint_$top.log" 2>&1
  record $? "verilator lint $top"
  yosys -q -l "$out/parse_$top.log" -p "read_slang rtl/common/olt_pkg.sv rtl/link/$top.sv; hierarchy -top $top" > /dev/null 2>&1
  record $? "yosys parse $top"
done

# Build the testbenches
for top in link_rx link_tx; do
  echo "build ${top}_tb"
  verilator --binary --timing --assert -Wno-fatal --timescale 1ps/1ps -Irtl/common --top-module "${top}_tb" \
    -Mdir "$out/${top}_tb" -o "${top}_tb" rtl/common/olt_lint.vlt rtl/common/olt_pkg.sv \
    "rtl/link/$top.sv" "tb/unit/link/${top}_tb.sv" > "$out/${top}_tb.build.log" 2>&1
  record $? "build ${top}_tb"
done

# Check that no idle block passes at a wrong alignment
echo "idle_alias"
python3 tb/unit/link/idle_alias.py > "$out/idle_alias.log" 2>&1
status=$?
tail -1 "$out/idle_alias.log" | sed 's/^/  /'
record $status "idle_alias"

# Run one case and look for its verdict
run_case() {
  local label=$1
  shift
  timeout 600 "$out/link_rx_tb/link_rx_tb" "$@" > "$out/$label.log" 2>&1
  grep -q '^PASS' "$out/$label.log" && ! grep -q '^FAIL' "$out/$label.log"
}

# Run every lane skew at one bit phase and report the group
#
# Bit k of the skew delays lane k by one bit, so the 16 skews cover every
# combination of lanes at 0 and +1 bit.
skew_group() {
  local traffic=$1 offset=$2 bad=() worst=0 blocks
  for apart in $(seq 0 15); do
    label="rx_${traffic_names[$traffic]}_offset_${offset}_skew_$apart"
    if ! run_case "$label" +traffic="$traffic" +offset="$offset" +apart="$apart" \
        +events=20 +seed=$((offset * 16 + apart + 1)); then
      bad+=("$apart")
      record 1 "$label"
    fi
    blocks=$(grep -oE 'worst [0-9]+ blocks' "$out/$label.log" | grep -oE '[0-9]+')
    [ -n "$blocks" ] && [ "$blocks" -gt "$worst" ] && worst=$blocks
  done
  echo "  ${traffic_names[$traffic]} offset $offset: 16 skews, ${#bad[@]} failed, worst lock $worst blocks"
  [ "$worst" -gt "$group_worst" ] && group_worst=$worst
  [ ${#bad[@]} -eq 0 ] && record 0 "rx_${traffic_names[$traffic]}_offset_${offset}_all_skews"
}

# Every bit phase and lane skew, in idle, full and mixed traffic
traffic_names=(full idle mixed)
for traffic in 1 0 2; do
  echo "link_rx, ${traffic_names[$traffic]} traffic, every bit phase and lane skew"
  group_worst=0
  for offset in $(seq 0 13); do
    skew_group "$traffic" "$offset"
  done
  echo "  ${traffic_names[$traffic]} traffic: worst lock $group_worst blocks, limit 500"
done

# Long runs with all lanes at one phase
echo "link_rx, long runs"
for traffic in 0 1 2; do
  for offset in 0 6 13; do
    label="rx_${traffic_names[$traffic]}_offset_${offset}_long"
    run_case "$label" +traffic=$traffic +offset=$offset +events=200 +seed=$((offset * 3 + traffic + 1))
    status=$?
    echo "  $label: $(grep -oE 'worst [0-9]+ blocks' "$out/$label.log" || echo 'no lock')"
    record $status "$label"
  done
done

# Receive reset asserted while rx_clk is stopped at either level
echo "link_rx, reset with the clock stopped"
for level in 0 1; do
  label="rx_stopped_clock_$level"
  run_case "$label" +traffic=0 +offset=5 +events=4 +stop=$level +seed=$((level + 7))
  status=$?
  grep -E 'locked' "$out/$label.log" | head -3 | sed 's/^/  /'
  record $status "$label"
done

# Transmit framing, CRC, rate and idle fill
echo "link_tx"
for seed in 1 2 3; do
  timeout 600 "$out/link_tx_tb/link_tx_tb" +seed=$seed > "$out/tx_seed_$seed.log" 2>&1
  grep -q '^PASS' "$out/tx_seed_$seed.log" && ! grep -q '^FAIL' "$out/tx_seed_$seed.log"
  status=$?
  grep -E 'M records/s|records,' "$out/tx_seed_$seed.log" | sed 's/^/  /'
  record $status "tx_seed_$seed"
done

echo "link: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
