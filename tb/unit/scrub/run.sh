#!/bin/bash
# ECC scrub unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=${SCRUB_BUILD:-build/scrub/unit}
mkdir -p "$out"
passed=0
failed=0

common=(rtl/common/olt_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv
        rtl/common/sdp_ram.sv rtl/common/tdp_ram.sv)
store=(rtl/alloc/free_list.sv rtl/alloc/desc_store_fix.sv rtl/alloc/desc_store.sv)
slice=(rtl/alloc/enqueue_recip.sv rtl/alloc/enqueue_table.sv rtl/alloc/enqueue.sv
       rtl/alloc/chase.sv rtl/alloc/grant_channel.sv rtl/alloc/grant_fresh.sv
       rtl/alloc/profile_table.sv rtl/alloc/calendar.sv rtl/alloc/grant_pipe.sv rtl/alloc/scheduler_queue.sv rtl/alloc/scheduler.sv
       rtl/alloc/scrub.sv)

for file in "${common[@]}" "${store[@]}" "${slice[@]}"; do
  [ -f "$file" ] || { echo "scrub: missing $file"; echo "0 passed, 1 failed"; exit 1; }
done
if ! command -v verilator > /dev/null; then
  echo "scrub: verilator is not on PATH"
  echo "0 passed, 1 failed"
  exit 1
fi

# Build one testbench into its own folder
build() {
  local top=$1
  shift
  echo "scrub: building $top"
  if ! timeout 900 verilator --binary --timing --assert -O2 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Irtl/common -Mdir "$out/$top" -j 2 \
      --top-module "$top" "$@" -o "$top" > "$out/$top.build.log" 2>&1; then
    tail -20 "$out/$top.build.log"
    echo "scrub: $top did not build"
    return 1
  fi
}

# Run one test and compare its verdict with the one expected
run() {
  local name=$1 expect=$2 binary=$3
  shift 3
  local log="$out/$name.log"
  echo "scrub: running $name"
  timeout 900 "$binary" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(scrub|store):|^ERROR|%Error' "$log" | head -20 | sed 's/^/  /'
  local verdict=FAIL
  if [ "$status" -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q -E '^ERROR|%Error' "$log"; then
    verdict=PASS
  fi
  if [ "$verdict" = "$expect" ]; then
    echo "scrub: $name ok"
    passed=$((passed + 1))
  else
    echo "scrub: $name FAILED (exit $status, verdict $verdict, expected $expect)"
    failed=$((failed + 1))
  fi
}

# Store read, watch and write-back
if build tb_scrub_store "${common[@]}" "${store[@]}" tb/unit/scrub/tb_scrub_store.sv; then
  binary="$out/tb_scrub_store/tb_scrub_store"
  for test in single double poison watch_desc_write watch_link_write watch_free watch_push \
              watch_alloc port_b; do
    run "store_$test" PASS "$binary" "+test=$test"
  done
  # Without the event the write-back must land, which the watch check reports
  run store_watch_left_out FAIL "$binary" +test=watch_left_out
else
  failed=$((failed + 9))
fi

# Sequencer on the allocator of one slice
if build tb_scrub "${common[@]}" "${store[@]}" "${slice[@]}" tb/unit/scrub/tb_scrub.sv; then
  binary="$out/tb_scrub/tb_scrub"
  run pass PASS "$binary" +scenario=pass
  # With the scrub off the planted errors must be found still in place
  run pass_off FAIL "$binary" +scenario=pass +scrub_off
  run double PASS "$binary" +scenario=double
  run alone PASS "$binary" +scenario=alone +interval=128
  run busy PASS "$binary" +scenario=busy +interval=128
  run aim PASS "$binary" +scenario=aim

  # Every LLID must get the same grants with the scrub on, with at most 1 in
  # 1,000 of them moved and none by more than 8 cycles, as on release 1.1
  run same_on PASS "$binary" +scenario=same +interval=128 "+dump=$out/same_on.txt"
  run same_off PASS "$binary" +scenario=same +interval=128 +scrub_off "+dump=$out/same_off.txt"
  echo "scrub: comparing the grant streams with the scrub on and off"
  compare_streams() {
    python3 - "$out/same_on.txt" "$out/same_off.txt" "$1" "$2" <<'PYTHON'
import sys
from collections import defaultdict

def grants(path):
    cycles = defaultdict(list)
    with open(path) as stream:
        for line in stream:
            cycle, _, llid = map(int, line.split())
            cycles[llid].append(cycle)
    return cycles

scrub_on, scrub_off = grants(sys.argv[1]), grants(sys.argv[2])
one_in, most = int(sys.argv[3]), int(sys.argv[4])
total = sum(len(cycles) for cycles in scrub_off.values())
shifts = []
for llid in set(scrub_on) | set(scrub_off):
    if len(scrub_on[llid]) != len(scrub_off[llid]):
        print(f"scrub: llid {llid} got {len(scrub_on[llid])} grants against {len(scrub_off[llid])}")
        sys.exit(1)
    shifts += [on - off for on, off in zip(scrub_on[llid], scrub_off[llid])]
moved = sum(1 for shift in shifts if shift != 0)
latest = max(shifts, default=0)
print(f"scrub: {total} grants, {moved} moved, the latest by {latest} cycles, "
      f"bound 1 in {one_in} by {most}")
sys.exit(0 if total > 0 and moved * one_in <= total and latest <= most else 1)
PYTHON
  }
  if compare_streams 1000 8; then
    passed=$((passed + 1))
  else
    echo "scrub: grant streams differ beyond the bound"
    failed=$((failed + 1))
  fi
else
  failed=$((failed + 9))
fi

echo "scrub: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
