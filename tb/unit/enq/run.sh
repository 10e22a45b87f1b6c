#!/bin/bash
# Build and run the enqueue and store unit testbenches
set -u
cd "$(dirname "$0")/../../.."
out=${UNIT_OUT:-build/enq/unit}
mkdir -p "$out"

common="rtl/common/olt_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv
        rtl/common/sdp_ram.sv rtl/common/tdp_ram.sv"
store="rtl/alloc/free_list.sv rtl/alloc/desc_store_fix.sv rtl/alloc/desc_store.sv"
enqueue="rtl/alloc/enqueue_recip.sv rtl/alloc/enqueue_table.sv rtl/alloc/enqueue.sv"

passed=0
failed=0

# Build one testbench into its own folder
build() {
  local name=$1
  local top=$2
  shift 2
  echo "enq: building $name"
  rm -rf "${out:?}/$name"
  if ! command -v verilator > /dev/null; then
    echo "enq: verilator is not on PATH"
    return 1
  fi
  if ! timeout 900 verilator --binary --timing --assert --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Irtl/common -Mdir "$out/$name" \
      --top-module "$top" "$@" -o "$top" > "$out/$name.build.log" 2>&1; then
    echo "enq: $name did not build, see $out/$name.build.log"
    return 1
  fi
}

# Run one test, print its progress, and pass it only on its own PASS line
run() {
  local name=$1
  shift
  echo "enq: running $name"
  timeout 600 "$@" 2>&1 | tee "$out/$name.log" \
    | grep --line-buffered -E '^(enq|store|recip|xcheck|poison):|^ERROR|^PASS|^FAIL|%Error'
  local status=${PIPESTATUS[0]}
  if [ "$status" -eq 0 ] && grep -q '^PASS' "$out/$name.log" \
      && ! grep -q -E '^ERROR|^FAIL|%Error' "$out/$name.log"; then
    passed=$((passed + 1))
  else
    echo "enq: $name FAILED (exit $status), log in $out/$name.log"
    failed=$((failed + 1))
  fi
}

# Run a test on bad input that must be caught
run_negative() {
  local name=$1
  shift
  echo "enq: running $name (must fail)"
  timeout 600 "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 124 ] && grep -q '^FAIL' "$out/$name.log" \
      && grep -q '^ERROR' "$out/$name.log"; then
    echo "enq: $name caught: $(grep -m1 '^ERROR' "$out/$name.log")"
    passed=$((passed + 1))
  else
    echo "enq: $name FAILED, the bad input was not caught (exit $status)"
    failed=$((failed + 1))
  fi
}

# shellcheck disable=SC2086
build tb_recip tb_recip $common $enqueue tb/unit/enq/tb_recip.sv
run recip "$out/tb_recip/tb_recip"

# shellcheck disable=SC2086
build tb_store tb_store $common $store tb/unit/enq/tb_store.sv
run store "$out/tb_store/tb_store"

# shellcheck disable=SC2086
build tb_enq tb_enq $common $store $enqueue tb/unit/enq/tb_enq.sv
for test in traffic many_llids pool_full flush flush_level stale_resync reset ecc ecc_flush tx_flush; do
  run "$test" "$out/tb_enq/tb_enq" "+test=$test"
done
run_negative ecc_flush_withheld "$out/tb_enq/tb_enq" +test=ecc_flush +no_ecc_flush

# shellcheck disable=SC2086
build tb_poison tb_poison $common $store tb/unit/enq/tb_poison.sv
run poison "$out/tb_poison/tb_poison"

# Plant a scrub that writes a lost link back as the valid zero link, and
# require poison to catch it. The assertions run on, so the test prints its
# verdict.
planted="$out/desc_store_zero.sv"
sed 's/assign link_a_poison = link_poison \&\& /assign link_a_poison = 1'"'"'b0 \&\& /' \
  rtl/alloc/desc_store.sv > "$planted"
if cmp -s "$planted" rtl/alloc/desc_store.sv; then
  echo "enq: the link poison was not found in desc_store.sv, so it cannot be planted"
  failed=$((failed + 1))
else
  # shellcheck disable=SC2086
  if build tb_poison_zero tb_poison $common rtl/alloc/free_list.sv rtl/alloc/desc_store_fix.sv \
      "$planted" tb/unit/enq/tb_poison.sv; then
    run_negative poison_zero_planted "$out/tb_poison_zero/tb_poison" +verilator+error+limit+1000
  else
    failed=$((failed + 1))
  fi
fi

# Plant a rule that lets a RESYNC entry written before the last loss end the
# flush, and require stale_resync to catch it
planted="$out/enqueue_stale.sv"
sed "s/head.kind == RXE_RESYNC \&\& stale_left == '0;/head.kind == RXE_RESYNC;/" rtl/alloc/enqueue.sv > "$planted"
if cmp -s "$planted" rtl/alloc/enqueue.sv; then
  echo "enq: the stale RESYNC rule was not found in enqueue.sv, so it cannot be planted"
  failed=$((failed + 1))
else
  # shellcheck disable=SC2086
  if build tb_enq_stale tb_enq $common $store rtl/alloc/enqueue_recip.sv \
      rtl/alloc/enqueue_table.sv "$planted" tb/unit/enq/tb_enq.sv; then
    run_negative stale_resync_planted "$out/tb_enq_stale/tb_enq" +test=stale_resync
  else
    failed=$((failed + 1))
  fi
fi

# Check for unknown outputs in four-state simulation
echo "enq: building tb_xcheck with Icarus"
rm -f "$out/tb_xcheck.vvp"
# shellcheck disable=SC2086
if ! timeout 600 iverilog -g2012 -s tb_xcheck -o "$out/tb_xcheck.vvp" \
    $common $store $enqueue tb/unit/enq/tb_xcheck.sv > "$out/tb_xcheck.build.log" 2>&1; then
  echo "enq: tb_xcheck did not build, see $out/tb_xcheck.build.log"
fi
run xcheck vvp -n "$out/tb_xcheck.vvp"

echo "enq: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
