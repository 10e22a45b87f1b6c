#!/bin/bash
# Common library unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/common}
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

# Lint and parse every module
for file in rtl/common/*.sv; do
  [ "$file" = rtl/common/olt_pkg.sv ] && continue
  top=$(basename "$file" .sv)
  echo "lint $top"
  $lint "$file" > "$out/lint_$top.log" 2>&1
  record $? "verilator lint $top"
  yosys -q -l "$out/parse_$top.log" -p "read_slang -y rtl/common rtl/common/olt_pkg.sv $file; hierarchy -top $top" > /dev/null 2>&1
  record $? "yosys parse $top"
done

# Build a testbench
build() {
  local name=$1
  shift
  echo "build $name"
  verilator --binary --timing -Wno-fatal --timescale 1ps/1ps -Irtl/common -Mdir "$out/$name" \
    -o "$name" rtl/common/olt_lint.vlt rtl/common/olt_pkg.sv "$@" > "$out/$name.build.log" 2>&1
}

# Run a testbench and look for its verdict
simulate() {
  local label=$1 binary=$2
  shift 2
  echo "run $label"
  timeout 600 "$binary" "$@" > "$out/$label.log" 2>&1
  grep -v '^-' "$out/$label.log" | grep -E '^(secded|async_fifo_tb|PASS|FAIL)' | sed 's/^/  /'
  grep -q '^PASS' "$out/$label.log" && ! grep -q '^FAIL' "$out/$label.log"
  record $? "$label"
}

common="rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv"

build secded_tb --top-module secded_tb rtl/common/secded_enc.sv rtl/common/secded_dec.sv tb/unit/common/secded_tb.sv
record $? "build secded_tb"
simulate secded "$out/secded_tb/secded_tb"

build async_fifo_tb --top-module async_fifo_tb $common tb/unit/common/async_fifo_tb.sv
record $? "build async_fifo_tb"
build async_fifo_tb_512 --top-module async_fifo_tb -GADDR_W=9 $common tb/unit/common/async_fifo_tb.sv
record $? "build async_fifo_tb_512"

# Unrelated clocks, each side faster, and nearly equal
simulate fifo_fast_write "$out/async_fifo_tb/async_fifo_tb" +wr_half_ps=3333 +rd_half_ps=6666 +seed=11
simulate fifo_fast_read "$out/async_fifo_tb/async_fifo_tb" +wr_half_ps=6668 +rd_half_ps=3331 +seed=12
simulate fifo_near_equal "$out/async_fifo_tb/async_fifo_tb" +wr_half_ps=3500 +rd_half_ps=3507 +seed=13
simulate fifo_512_entries "$out/async_fifo_tb_512/async_fifo_tb_512" +wr_half_ps=3333 +rd_half_ps=6673 +seed=14 +run_ps=600000000

# Memory mapping
echo "ram_map"
tb/unit/common/ram_map.sh > "$out/ram_map.log" 2>&1
status=$?
grep -E '^  [0-9]+ DP16KD|FAIL' "$out/ram_map.log" | sed 's/^/  /'
record $status "ram_map"

echo "common: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
