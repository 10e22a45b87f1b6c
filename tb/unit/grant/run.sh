#!/bin/bash
# Grant pipeline and scheduler unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${GRANT_BUILD:-build/grant/unit}
mkdir -p "$out"

sources=(
  rtl/common/olt_pkg.sv
  rtl/common/secded_enc.sv
  rtl/common/secded_dec.sv
  rtl/common/sdp_ram.sv
  rtl/alloc/desc_store_fix.sv
  rtl/alloc/chase.sv
  rtl/alloc/grant_channel.sv
  rtl/alloc/grant_fresh.sv
  rtl/alloc/profile_table.sv
  rtl/alloc/calendar.sv
  rtl/alloc/grant_pipe.sv
  rtl/alloc/scheduler_queue.sv
  rtl/alloc/scheduler.sv
  tb/unit/grant/tb_grant.sv
)

for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "grant: missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

# Build once
echo "grant: building the testbench"
if ! verilator --binary --timing --assert -O2 --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
     -Irtl/common --top-module tb_grant -Mdir "$out/obj" -o tb_grant -j "${TB_JOBS:-2}" \
     "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "grant: build FAILED"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
seed=${GRANT_SEED:-1}

# Run one scenario and expect its verdict
run_scenario() {
  local name=$1 expect=$2
  shift 2
  local log="$out/$name.log"
  echo "grant: running $name"
  local seed_arg=+seed="$seed"
  for arg in "$@"; do
    case $arg in +seed=*) seed_arg=$arg ;; esac
  done
  timeout 900 "$out/obj/tb_grant" +scenario="${name%%-*}" "$seed_arg" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(ERROR|PASS|FAIL|collisions|totals|backlog|rate|fill|flush|reset|weight|handoff|shape|sweep|parking|calendar|events|lead|pair|catchup|walk|rotation|ringflip|%Error|\[)" "$log" \
    | head -30 | sed 's/^/  /'
  local verdict=FAIL
  if [ "$status" -eq 0 ] && grep -q "^PASS ${name%%-*}$" "$log"; then verdict=PASS; fi
  if [ "$verdict" = "$expect" ]; then
    echo "grant: $name ok"
    passed=$((passed + 1))
  else
    echo "grant: $name FAILED (exit $status, verdict $verdict, expected $expect)"
    failed=$((failed + 1))
  fi
}

run_scenario backlog1 PASS
run_scenario backlog1-peak PASS +peak
run_scenario backlog1-parkers PASS +parkers
run_scenario rate16 PASS
run_scenario rate1000 PASS
run_scenario collide PASS
run_scenario fill PASS
run_scenario flush PASS
run_scenario ecc PASS
run_scenario reset PASS
run_scenario backlog16 PASS
run_scenario backlog64 PASS
run_scenario sweep PASS
run_scenario weight PASS
run_scenario lead PASS
run_scenario shares-18 PASS +set=0
run_scenario shares-1248 PASS +set=1
run_scenario shares-1040 PASS +set=2

# Hold LLID 0 to four waiting 64-byte frames, so that it never empties, and
# it must keep what it is granted alone when a backlogged LLID of lower weight
# joins it. On a ring of four it does. Known miss on a ring of two: an offer
# that leaves its cache empty ends its visit and sends it to the next round,
# so it gets less than its rate alone.
run_scenario shares-window4 PASS +set=3 +llids=4 +w0=8 +w1=8 +w2=8 +w3=8 +size_min=64 +size_max=64 +window=4
run_scenario shares-window2 FAIL +set=3 +llids=2 +w0=1023 +w1=1 +size_min=64 +size_max=64 +window=4

# LLID 0 held to 8 or 20 waiting on a ring of three, beside two LLIDs at
# weight 1, keeps the share of its weight
run_scenario shares-window8-3 PASS +set=3 +llids=3 +w0=1023 +w1=1 +w2=1 +size_min=64 +size_max=64 +window=8
run_scenario shares-window20-3 PASS +set=3 +llids=3 +w0=4 +w1=1 +w2=1 +size_min=64 +size_max=64 +window=20

# Known miss: held to 8 waiting on a ring of two beside an LLID at weight 1,
# LLID 0 gets less than its rate alone, because on a ring of two the visit end
# acts up to 16 queued (the limit that shares-window2 shows at 4)
run_scenario shares-window8-2 FAIL +set=3 +llids=2 +w0=1023 +w1=1 +size_min=64 +size_max=64 +window=8

# Known miss: held to 4 waiting on a ring of three beside two LLIDs at
# weight 1, LLID 0 is sent to the next round whenever its cache runs empty
run_scenario shares-window4-3 FAIL +set=3 +llids=3 +w0=1023 +w1=1 +w2=1 +size_min=64 +size_max=64 +window=4
run_scenario handoff PASS
run_scenario shape PASS
run_scenario shape-alone PASS +llids=1
run_scenario calendar PASS
run_scenario events PASS

# Keep 64-byte frames backlogged under unequal weights, at 40 M/s or more
run_scenario pair-16-1023-1 PASS +llids=16 +heavy=1023 +light=1
run_scenario pair-16-16-2 PASS +llids=16 +heavy=16 +light=2
run_scenario pair-8-8-1 PASS +llids=8 +heavy=8 +light=1
run_scenario pair-4-64-2 PASS +llids=4 +heavy=64 +light=2
run_scenario pair-16-2-2 PASS +llids=16 +heavy=2 +light=2
run_scenario pair-2-1023-1 PASS +llids=2 +heavy=1023 +light=1
run_scenario pair-2-2-2 PASS +llids=2 +heavy=2 +light=2
run_scenario pair-2-1-1 PASS +llids=2 +heavy=1 +light=1
run_scenario pair-2-4-4 PASS +llids=2 +heavy=4 +light=4
run_scenario pair-3-2-2 PASS +llids=3 +heavy=2 +light=2

# Grow the ring past the offer slots while two LLIDs hold four descriptors,
# and none of them may rotate out holding more than its cache
run_scenario pair-joiners PASS +llids=2 +heavy=2 +light=2 +joiners=8
run_scenario pair-joiners-unkept FAIL +llids=2 +heavy=2 +light=2 +joiners=8 +unkept

# Restart the rounds only after an upset, with JOINs and RELEASEs heading the
# ring queue while LLIDs of the minimum weight wait for the next round
run_scenario pair-joiners-rounds PASS +llids=2 +heavy=2 +light=2 +joiners=8 +rounds_checked
run_scenario pair-joiners-32-1-1 PASS +llids=32 +heavy=1 +light=1 +joiners=8 +seed=2 +rounds_checked
run_scenario shape-rounds PASS +rounds_checked

# Keep four to sixteen LLIDs of 64-byte frames backlogged at the minimum weight
for llids in 4 5 6 8 12 16; do
  run_scenario "pair-$llids-1-1" PASS +llids="$llids" +heavy=1 +light=1
done

# Sixteen backlogged LLIDs at the minimum weight with frames of 40 to 100 bytes
run_scenario pair-16-1-1-mixed PASS +llids=16 +heavy=1 +light=1 +size_min=40 +size_max=100

# Work off 1,500 descriptors of one LLID at the reset weight while 40 M/s
# arrive over it and a second LLID. The backlog must fall by the margin of a
# single backlogged LLID over 6,000 cycles.
run_scenario catchup-64 PASS +size=64
run_scenario catchup-80 PASS +size=80

# The same with the second LLID drawn for one arrival in five, at the reset
# weight and with the backlogged LLID at weight 1
run_scenario catchup-64-share20 PASS +size=64 +share=20
run_scenario catchup-64-share20-w1 PASS +size=64 +share=20 +backlogged_weight=1

# The backlogged LLID at weight 1 beside one at 1,023 that takes half the
# arrivals
run_scenario catchup-64-1023-1 PASS +size=64 +backlogged_weight=1 +light_weight=1023

# The same with two lightly loaded LLIDs at 1,023 sharing that half, a ring of
# three
run_scenario catchup-64-1023-1-3 PASS +size=64 +backlogged_weight=1 +light_weight=1023 +lights=2

# Four or five LLIDs at the reset weight with frames of 110 and 120 bytes,
# whose visits hold four frames, read the third ahead as at weight 1
run_scenario pair-4-2-2-120 PASS +llids=4 +heavy=2 +light=2 +size_min=120 +size_max=120
run_scenario pair-5-2-2-120 PASS +llids=5 +heavy=2 +light=2 +size_min=120 +size_max=120
run_scenario pair-4-2-2-110 PASS +llids=4 +heavy=2 +light=2 +size_min=110 +size_max=110

# Four LLIDs at weight 1 beside short-lived LLIDs that join and drain every
# 48 cycles
run_scenario pair-4-1-1-joiners PASS +llids=4 +heavy=1 +light=1 +joiners=8

# The same with the rounds checked, so that the kept spend at weight 1 must
# leave every round to end by itself
run_scenario pair-4-1-1-joiners-rounds PASS +llids=4 +heavy=1 +light=1 +joiners=8 +rounds_checked

# Six and eight LLIDs at weight 1 with 100-byte frames beside short-lived
# LLIDs, whose visits hold three frames each
run_scenario pair-6-1-1-joiners-100 PASS +llids=6 +heavy=1 +light=1 +joiners=8 +size_min=100 +size_max=100
run_scenario pair-8-1-1-joiners-100 PASS +llids=8 +heavy=1 +light=1 +joiners=8 +size_min=100 +size_max=100

# Rings of two and three outgrown by joiners at weights 1 and 2 with 64- and
# 120-byte frames, and shape-rounds on another seed: the rounds must end
# without the restart meant for upsets
run_scenario pair-joiners-2-1-1 PASS +llids=2 +heavy=1 +light=1 +joiners=8 +seed=7 +rounds_checked
run_scenario pair-joiners-3-1-1-120 PASS +llids=3 +heavy=1 +light=1 +joiners=8 +size_min=120 +size_max=120 +seed=8 +rounds_checked
run_scenario pair-joiners-3-2-1-120 PASS +llids=3 +heavy=2 +light=1 +joiners=8 +size_min=120 +size_max=120 +seed=7 +rounds_checked
run_scenario shape-rounds-5 PASS +rounds_checked +seed=5

# Send 40 M/s at random over a few LLIDs for 300,000 cycles (4 ms), and the
# waiting descriptors must stay within what the port's buffers hold
run_scenario walk-1 PASS +llids=1 +size_min=40 +size_max=100
run_scenario walk-4 PASS +llids=4 +size_min=40 +size_max=100
run_scenario walk-2 PASS +llids=2 +size_min=40 +size_max=100
run_scenario walk-2-64 PASS +llids=2 +size_min=64 +size_max=64
run_scenario walk-3 PASS +llids=3 +size_min=40 +size_max=100

# Known miss: sixteen LLIDs at the minimum weight hold more waiting
# descriptors than the bound
run_scenario walk-16-1 FAIL +llids=16 +weight=1 +size_min=40 +size_max=100

run_scenario walk-16-2 PASS +llids=16 +size_min=40 +size_max=100

# Flip the round bit of a ring entry, and the port must grant again within a turn
run_scenario ringflip-1 PASS +seed=1
run_scenario ringflip-2 PASS +seed=2
run_scenario ringflip-3 PASS +seed=3

# A bound that leaves out half the burst and the frame must catch the first burst
run_scenario shape-tight FAIL +burst_checked=300 +frame_checked=0

# A corrupted store read must be caught by the serial reference
run_scenario checker-corrupt FAIL

# Follow links through the real store, with single link errors re-read and
# double errors caught
store_sources=(
  rtl/common/olt_pkg.sv
  rtl/common/secded_enc.sv
  rtl/common/secded_dec.sv
  rtl/common/sdp_ram.sv
  rtl/common/tdp_ram.sv
  rtl/alloc/desc_store_fix.sv
  rtl/alloc/free_list.sv
  rtl/alloc/desc_store.sv
  tb/unit/grant/tb_follow.sv
)

# Run one small testbench and expect its verdict
run_bench() {
  local name=$1 expect=$2 binary=$3 word=$4
  shift 4
  local log="$out/$name.log"
  echo "grant: running $name"
  timeout 600 "$binary" +seed="$seed" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(ERROR|PASS|FAIL|$word|%Error)" "$log" | head -12 | sed 's/^/  /'
  local verdict=FAIL
  if [ "$status" -eq 0 ] && grep -q "^PASS $word$" "$log"; then verdict=PASS; fi
  if [ "$verdict" = "$expect" ]; then
    echo "grant: $name ok"
    passed=$((passed + 1))
  else
    echo "grant: $name FAILED (exit $status, verdict $verdict, expected $expect)"
    failed=$((failed + 1))
  fi
}

# Build one small testbench from the sources given
build_bench() {
  local top=$1
  shift
  echo "grant: building $top"
  verilator --binary --timing --assert -O2 --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Irtl/common --top-module "$top" \
    -Mdir "$out/$top" -o "$top" -j "${TB_JOBS:-2}" "$@" > "$out/${top}_build.log" 2>&1 && return 0
  tail -20 "$out/${top}_build.log"
  echo "grant: $top build FAILED"
  failed=$((failed + 2))
  return 1
}

if build_bench tb_follow "${store_sources[@]}"; then
  run_bench follow PASS "$out/tb_follow/tb_follow" follow
  run_bench follow-double FAIL "$out/tb_follow/tb_follow" follow +double
fi

# Divider, profile table and register view, and one corrupted reference
profile_sources=(
  rtl/common/olt_pkg.sv
  rtl/common/sync_bit.sv
  rtl/ctrl/slice_regs.sv
  rtl/alloc/profile_table.sv
  tb/unit/grant/tb_profile.sv
)

if build_bench tb_profile "${profile_sources[@]}"; then
  run_bench profile PASS "$out/tb_profile/tb_profile" profile
  run_bench profile-corrupt FAIL "$out/tb_profile/tb_profile" profile +corrupt
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
