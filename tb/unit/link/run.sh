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

for tool in verilator yosys; do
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
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -Irtl/common --top-module "${top}_tb" \
    -Mdir "$out/${top}_tb" -o "${top}_tb" rtl/common/olt_lint.vlt rtl/common/olt_pkg.sv \
    "rtl/link/$top.sv" "tb/unit/link/${top}_tb.sv" > "$out/${top}_tb.build.log" 2>&1
  record $? "build ${top}_tb"
done

# Run one case and look for its verdict
simulate() {
  local label=$1 binary=$2
  shift 2
  timeout 600 "$binary" "$@" > "$out/$label.log" 2>&1
  grep -q '^PASS' "$out/$label.log" && ! grep -q '^FAIL' "$out/$label.log"
  local status=$?
  echo "  $label: $(grep -oE 'worst [0-9]+ blocks' "$out/$label.log" || echo 'no lock')"
  record $status "$label"
}

# Every bit offset with all lanes at one offset, in each kind of traffic
traffic_names=(full idle mixed)
for traffic in 0 1 2; do
  echo "link_rx, ${traffic_names[$traffic]} traffic, offsets 0 to 13"
  for offset in $(seq 0 13); do
    simulate "rx_${traffic_names[$traffic]}_offset_$offset" "$out/link_rx_tb/link_rx_tb" \
      +traffic=$traffic +offset=$offset +seed=$((offset * 3 + traffic + 1))
  done
done

# Lanes one bit apart, in traffic that carries descriptors
echo "link_rx, lanes one bit apart"
for case in "0 0 1" "0 5 6" "0 9 10" "0 13 14" "2 2 3" "2 7 9" "2 11 12" "2 4 15"; do
  set -- $case
  simulate "rx_${traffic_names[$1]}_offset_$2_apart_$3" "$out/link_rx_tb/link_rx_tb" \
    +traffic=$1 +offset=$2 +apart=$3 +seed=$((100 + $2))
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
