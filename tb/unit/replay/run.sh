#!/bin/bash
# Replay the model traces against the slice
set -uo pipefail
cd "$(dirname "$0")/../../.."

out=${REPLAY_BUILD:-build/replay}
mkdir -p "$out"
passed=0
failed=0

# Settle one result against its expected verdict
verdict() {
  local name=$1 result=$2 expect=$3
  if [ "$result" = "$expect" ]; then
    echo "replay: $name ok ($result as expected)"
    passed=$((passed + 1))
  else
    echo "replay: $name FAILED ($result, expected $expect)"
    failed=$((failed + 1))
  fi
}

# Pass a run only on its own PASS line, a zero exit and no simulator error
judge() {
  local name=$1 title=$2 status=$3 log=$4 expect=$5
  local result=FAIL
  if [ "$status" -eq 0 ] && grep -q "^PASS $title$" "$log" && ! grep -q "^%Error" "$log"; then
    result=PASS
  fi
  verdict "$name" "$result" "$expect"
}

# Check every trace, then a copy of one with each kind of bad line
echo "replay: checking the trace format"
if python3 tb/unit/replay/trace.py tests/cases/model_*.txt > "$out/format.log" 2>&1; then
  verdict format PASS PASS
else
  cat "$out/format.log"
  verdict format FAIL PASS
fi
good=tests/cases/model_early_free_reuse.txt
declare -A broken=(
  [grants]='s/grants=1/grants=3/'
  [field]='s/^join llid=1$/join lid=1/'
  [order]='2{h;d};3{G}'
  [unknown]='s/^stop_traffic$/stop_trafic/'
  [range]='s/arrive llid=0 node=3/arrive llid=2 node=3/'
  [expect]='/^expect/d'
)
for kind in "${!broken[@]}"; do
  sed "${broken[$kind]}" "$good" > "$out/bad_$kind.txt"
  if python3 tb/unit/replay/trace.py "$out/bad_$kind.txt" > "$out/bad_$kind.log" 2>&1; then
    verdict "format-$kind" PASS FAIL
  else
    sed 's/^/  /' "$out/bad_$kind.log"
    verdict "format-$kind" FAIL FAIL
  fi
done

# Build the testbench around the whole slice
sources=(rtl/common/olt_pkg.sv)
for file in rtl/common/*.sv rtl/alloc/*.sv rtl/link/*.sv rtl/ctrl/slice_regs.sv rtl/top/port_slice.sv; do
  [ "$file" = rtl/common/olt_pkg.sv ] || sources+=("$file")
done
sources+=(tb/unit/replay/tb_replay.sv)
echo "replay: building the testbench from ${#sources[@]} files"
if ! command -v verilator > /dev/null; then
  echo "replay: verilator is not on PATH"
  echo "replay: $passed passed, $((failed + 1)) failed"
  exit 1
fi
if ! timeout 1800 verilator --binary --timing --assert -O2 --timescale 1ns/1ps \
     -Wno-fatal -Wno-lint -Wno-style -Irtl/common --top-module tb_replay \
     -Mdir "$out/obj" -o tb_replay -j 4 --output-split 20000 "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "replay: build FAILED, see $out/build.log"
  echo "replay: $passed passed, $((failed + 1)) failed"
  exit 1
fi

# Replay one trace at one control delay
replay() {
  local trace=$1 name=$2 expect=$3
  shift 3
  local base
  base=$(basename "$trace" .txt)
  local log="$out/$name.log"
  echo "replay: running $name"
  if ! python3 tb/unit/replay/trace.py "$trace" --out "$out/$base.cmd" > "$log" 2>&1; then
    cat "$log"
    verdict "$name" FAIL "$expect"
    return
  fi
  timeout 600 "$out/obj/tb_replay" +trace="$base" +commands="$out/$base.cmd" "$@" >> "$log" 2>&1
  local status=$?
  grep -E "^(ERROR|check|covers|PASS|FAIL|%Error)" "$log" | head -24 | sed 's/^/  /'
  judge "$name" "$base" "$status" "$log" "$expect"
}

# Hand-off traces once, pipeline traces at several control delays around the
# one that lines the hardware's join latency up with the model's
for trace in tests/cases/model_*.txt; do
  base=$(basename "$trace" .txt)
  if grep -q "^model handoff" "$trace"; then
    replay "$trace" "$base" PASS
  else
    for delay in 3 4 5 6 7; do
      replay "$trace" "$base@$delay" PASS +delay="$delay"
    done
  fi
done

# Each check must catch a planted fault
catch() {
  local trace=$1 plant=$2 check=$3
  local base
  base=$(basename "$trace" .txt)
  local log="$out/plant_$plant.log"
  echo "replay: running $base with $plant planted"
  python3 tb/unit/replay/trace.py "$trace" --out "$out/plant_$plant.cmd" > "$log" 2>&1
  timeout 600 "$out/obj/tb_replay" +trace="$base" +commands="$out/plant_$plant.cmd" \
    +plant="$plant" >> "$log" 2>&1
  grep -E "^ERROR $check " "$log" | head -2 | sed 's/^/  /'
  if grep -q "^ERROR $check " "$log"; then
    verdict "plant-$plant" FAIL FAIL
  else
    verdict "plant-$plant" PASS FAIL
  fi
}

catch tests/cases/model_early_free_reuse.txt bypass fresh_entry
catch tests/cases/model_free_count_tail.txt join_quanta order
catch tests/cases/model_free_count_tail.txt store_bit data
catch tests/cases/model_free_count_tail.txt early_free ownership
catch tests/cases/model_free_count_tail.txt count_drift free_count
catch tests/cases/model_early_free_reuse.txt port_b_stuck drain
catch tests/cases/model_free_count_tail.txt return_space return_space
catch tests/cases/model_scrub_link_clobber.txt scrub_armed data

# Scrub rewrites against each table's own writer, the writer swept from
# before the scrub read to after the rewrite
race() {
  local kind=$1 offset=$2 expect=$3
  shift 3
  local name="race-$kind@$offset"
  local log="$out/$name.log"
  timeout 600 "$out/obj/tb_replay" +race="$kind" +offset="$offset" +trace="$name" "$@" > "$log" 2>&1
  local status=$?
  grep -E "^(race|ERROR)" "$log" | head -4 | sed 's/^/  /'
  judge "$name" "$name" "$status" "$log" "$expect"
}

for kind in store_link store_desc shadow enqueue dequeue; do
  echo "replay: racing the scrub against the $kind writer"
  for offset in -6 -5 -4 -3 -2 -1 0 1 2 3; do
    race "$kind" "$offset" PASS
  done
done

# A write-back that stays armed past a newer link write must be caught
echo "replay: racing the scrub with the watch held armed"
timeout 600 "$out/obj/tb_replay" +race=store_link +offset=-2 +trace=race_armed \
  +plant=scrub_armed > "$out/race_armed.log" 2>&1
grep -E "^ERROR data " "$out/race_armed.log" | head -2 | sed 's/^/  /'
if grep -q "^ERROR data " "$out/race_armed.log"; then
  verdict plant-race_armed FAIL FAIL
else
  verdict plant-race_armed PASS FAIL
fi

echo "replay: $passed passed, $failed failed"
[ $failed -eq 0 ]
