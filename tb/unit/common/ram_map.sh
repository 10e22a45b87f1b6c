#!/bin/bash
# Check that the memories map to EBR
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/common}/ram_map
mkdir -p "$out"
passed=0
failed=0

# Synthesize one configuration and compare its DP16KD count
check() {
  local expected=$1 lut_limit=$2 top=$3
  shift 3
  local params="" name=$top
  for p in "$@"; do
    params="$params -G$p"
    name="${name}_${p//=/}"
  done
  echo "ram_map: $top $* (expect $expected DP16KD)"
  if ! yosys -q -l "$out/$name.log" -p "
      read_slang $params --top $top rtl/common/olt_pkg.sv rtl/common/sync_bit.sv rtl/common/$top.sv
      synth_ecp5 -nowidelut -top $top
      tee -q -o $out/$name.stat stat" > /dev/null 2>&1; then
    echo "  FAIL: synthesis failed, see $out/$name.log"
    failed=$((failed + 1))
    return
  fi
  local ebr luts distributed
  ebr=$(awk '$2 == "DP16KD" {print $1}' "$out/$name.stat")
  luts=$(awk '$2 == "LUT4" {print $1}' "$out/$name.stat")
  distributed=$(awk '$2 == "TRELLIS_DPR16X4" {print $1}' "$out/$name.stat")
  ebr=${ebr:-0}
  luts=${luts:-0}
  distributed=${distributed:-0}
  echo "  $ebr DP16KD, $luts LUT4, $distributed TRELLIS_DPR16X4"
  if [ "$ebr" -eq "$expected" ] && [ "$luts" -le "$lut_limit" ] && [ "$distributed" -eq 0 ]; then
    passed=$((passed + 1))
  else
    echo "  FAIL: expected $expected DP16KD and at most $lut_limit LUT4"
    failed=$((failed + 1))
  fi
}

check 1 10 sdp_ram WIDTH=36 DEPTH=512
check 4 10 sdp_ram WIDTH=72 DEPTH=1024
check 1 10 tdp_ram WIDTH=18 DEPTH=1024
check 5 10 tdp_ram WIDTH=90 DEPTH=1024
check 12 150 tdp_ram WIDTH=54 DEPTH=4096
check 1 150 async_fifo WIDTH=36 ADDR_W=9
check 2 150 async_fifo WIDTH=40 ADDR_W=8

echo "ram_map: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
