#!/usr/bin/env bash
# Packer, record merge, time base and statistics unit tests
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${PACK_BUILD_DIR:-build/pack/unit}
mkdir -p "$out"

passed=0
failed=0
failures=()

pass() { passed=$((passed + 1)); echo "PASS  $1"; }
fail() { failed=$((failed + 1)); failures+=("$1"); echo "FAIL  $1 ($2)"; }

# Missing tools fail the run rather than skipping
for tool in verilator yosys timeout; do
  if ! command -v "$tool" > /dev/null; then
    fail "tool $tool" "not on PATH"
  fi
done

pkg=rtl/common/olt_pkg.sv
waivers=rtl/common/olt_lint.vlt

# Lint and parse each unit
lint_unit() {
  local name=$1 top=$2
  shift 2
  echo "....  lint $name"
  if verilator --lint-only -Wall -Irtl/common "$waivers" "$pkg" "$@" > "$out/lint_$name.log" 2>&1; then
    pass "lint $name"
  else
    fail "lint $name" "see $out/lint_$name.log"
  fi
  echo "....  parse $name"
  if yosys -q -p "read_slang $pkg $*; hierarchy -top $top" > "$out/parse_$name.log" 2>&1; then
    pass "parse $name"
  else
    fail "parse $name" "see $out/parse_$name.log"
  fi
}

lint_unit packer packer rtl/alloc/packer.sv
lint_unit record_merge record_merge rtl/alloc/record_merge.sv
lint_unit chan_time chan_time rtl/common/sync_bit.sv rtl/alloc/chan_time.sv
lint_unit llid_stats llid_stats rtl/alloc/llid_stats_counter.sv rtl/alloc/llid_stats.sv

# Build the testbenches
build_tb() {
  local tb=$1 timescale=$2
  shift 2
  echo "....  build $tb"
  if verilator --binary --timing --assert --timescale "$timescale" -Wno-fatal -Wno-lint \
       -Wno-style -Irtl/common --top-module "$tb" -Mdir "$out/obj_$tb" -o "$tb" \
       "$pkg" "$@" "tb/unit/pack/$tb.sv" > "$out/build_$tb.log" 2>&1; then
    pass "build $tb"
  else
    fail "build $tb" "see $out/build_$tb.log"
  fi
}

build_tb tb_pack 1ns/1ps rtl/alloc/packer.sv rtl/alloc/record_merge.sv
build_tb tb_flush 1ns/1ps rtl/alloc/packer.sv rtl/alloc/record_merge.sv rtl/common/sync_bit.sv \
  rtl/common/async_fifo.sv rtl/link/link_tx.sv
build_tb tb_chan_time 1fs/1fs rtl/common/sync_bit.sv rtl/alloc/chan_time.sv
build_tb tb_llid_stats 1ns/1ps rtl/alloc/llid_stats_counter.sv rtl/alloc/llid_stats.sv

# Run a test that must pass
run_test() {
  local name=$1 tb=$2 limit=$3
  shift 3
  local log="$out/$name.log" start=$SECONDS
  echo "....  $name"
  if [ ! -x "$out/obj_$tb/$tb" ]; then
    fail "$name" "testbench not built"
    return
  fi
  timeout "$limit" "$out/obj_$tb/$tb" "$@" > "$log" 2>&1
  local status=$?
  grep -v -e '^- ' -e '^PASS' "$log" | tail -n 2 | sed 's/^/      /'
  if [ $status -eq 124 ]; then
    fail "$name" "timed out after ${limit}s"
  elif [ $status -ne 0 ] || ! grep -q "^PASS $tb" "$log"; then
    fail "$name" "exit $status, see $log"
  else
    pass "$name ($((SECONDS - start)) s)"
  fi
}

# Run a test on bad input that must be caught
run_negative() {
  local name=$1 tb=$2 limit=$3
  shift 3
  local log="$out/$name.log"
  echo "....  $name (must fail)"
  if [ ! -x "$out/obj_$tb/$tb" ]; then
    fail "$name" "testbench not built"
    return
  fi
  timeout "$limit" "$out/obj_$tb/$tb" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "ERROR" "$log"; then
    pass "$name (caught: $(grep -m1 ERROR "$log" | sed 's/^\[[^]]*\] ERROR //'))"
  else
    fail "$name" "bad input not caught, exit $status"
  fi
}

run_test pack_directed tb_pack 120 +test=directed
run_test pack_random tb_pack 300 +test=random +seed=1
run_test pack_random_seed7 tb_pack 300 +test=random +seed=7
run_test pack_stall tb_pack 300 +test=stall
run_test flush_mixed tb_flush 300 +test=mixed +seed=1
run_test flush_mixed_seed5 tb_flush 300 +test=mixed +seed=5
run_test chan_time_drift tb_chan_time 600 +test=drift +run_ms=10
run_test chan_time_events tb_chan_time 300 +test=events
run_test stats_random tb_llid_stats 300 +test=random
run_test stats_reset tb_llid_stats 300 +test=reset
run_test stats_wrap tb_llid_stats 300 +test=wrap

run_negative pack_bad_record tb_pack 120 +test=directed +inject_bad_record
run_negative flush_no_discard tb_flush 300 +test=mixed +seed=1 +no_discard
run_negative chan_time_bad_step tb_chan_time 120 +test=drift +run_ms=1 +step_offset=50
run_negative stats_bad_model tb_llid_stats 120 +test=random +bad_model
run_negative stats_bad_cause tb_llid_stats 120 +test=random +bad_cause

echo
for name in "${failures[@]}"; do echo "failed: $name"; done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
