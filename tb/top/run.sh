#!/bin/bash
# Build the top-level testbench once and run scenarios
set -uo pipefail
cd "$(dirname "$0")/../.."

ci_set=(smoke stalls errors resets long_resets drift collide01 collide23 collide_flush01 collide_flush23
        collide_scrub weight_max relapse relapse_worst pool_full ecc rate16 rate1000 backlog1 rate2 rate2_64 drain fill25
        idle stats clockstop shape_mix shape_parked shape_alone shape_slow shape_fast shape_ecc
        collide_shape shape_idle shape_flush weights node_rate scrub_link
        board_reset link_status_stop backlog2_64 backlog2_80 weight1_4 weight1_8 weight1_16
        backlog_share backlog_share_w1 backlog_share_1023_1 backlog4_120 backlog5_120 backlog4_110
        level4_110_130 joiners_w1_backlog joiners_w1_level join_bursts backlog3_1023_1
        joiners_w1_100_6_level joiners_w1_100_8_level joiners_w1_100_6_backlog
        joiners_w1_100_8_backlog joiners_w1_64_8_backlog standing16_w1)
long=0
scenarios=()
for arg in "$@"; do
  case "$arg" in
    --long) long=1 ;;
    --list) printf '%s\n' "${ci_set[@]}"; exit 0 ;;
    *) scenarios+=("$arg") ;;
  esac
done
[ ${#scenarios[@]} -eq 0 ] && scenarios=("${ci_set[@]}")

out=${TB_BUILD:-build/tb}
jobs=${TB_JOBS:-12}
timeout_s=${TB_TIMEOUT:-900}
mkdir -p "$out/logs"
: > "$out/summary.txt"

# Collect sources, the package first
if [ -n "${TB_DUT_FILES:-}" ]; then
  read -r -a dut_files <<< "$TB_DUT_FILES"
else
  mapfile -t dut_files < <(flow/rtl_files.sh)
  shopt -s nullglob
  dut_files+=(sim/ecp5/*.v sim/ecp5/*.sv)
  shopt -u nullglob
fi
for file in "${dut_files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "tb: missing source $file"
    echo "0 passed, ${#scenarios[@]} failed"
    exit 1
  fi
done
tb_files=(tb/top/tb_pkg.sv tb/top/mac_clock.sv tb/top/desc_tx.sv tb/top/record_rx.sv
          tb/top/qspi_host.sv tb/top/tb_top.sv)

echo "tb: building with ${#dut_files[@]} design files into $out/obj"

# Start from an empty object folder, since the compile below picks the
# generated files by name and would take stale ones from an earlier build
rm -rf "$out/obj"
start=$SECONDS
read -r -a extra_flags <<< "${TB_VFLAGS:-}"
build_jobs=${TB_BUILD_JOBS:-$(nproc)}
build_failed() {
  tail -40 "$out/build.log"
  echo "tb: build failed, see $out/build.log"
  for scenario in "${scenarios[@]}"; do echo "$scenario FAIL build failed" >> "$out/summary.txt"; done
  echo "0 passed, ${#scenarios[@]} failed"
  exit 1
}
verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1fs --top-module tb_top -Irtl/common -Itb/top -Isim/ecp5 \
  -CFLAGS "-std=c++17" -O3 --x-assign fast --x-initial fast \
  --Mdir "$out/obj" -o tb_top \
  "${extra_flags[@]}" "${dut_files[@]}" "${tb_files[@]}" tb/ref/ref_model.cpp tb/ref/ref_dpi.cpp \
  > "$out/build.log" 2>&1 || build_failed

# Compile the testbench module at -O1, its largest file at -O0, and the design
# at -O2. Verilator inlines every task into one coroutine of several megabytes,
# which g++ takes most of an hour to optimize. These files include the PCH's
# header as text, and the PCH is made again at -O2 for the design, since g++
# refuses a PCH made at another optimization level.
mapfile -t bench_objects < <(cd "$out/obj" && find . -maxdepth 1 -name 'Vtb_top_tb_top__*.cpp' \
                               ! -name '*Slow*' -printf '%f\n' | sed 's/\.cpp$/.o/')
mapfile -t large_objects < <(cd "$out/obj" && find . -maxdepth 1 -name 'Vtb_top_tb_top__*.cpp' \
                               ! -name '*Slow*' -size +4M -printf '%f\n' | sed 's/\.cpp$/.o/')
keep=()
for object in "${bench_objects[@]}"; do keep+=(-o "$object"); done
text_header="VK_PCH_I_FAST=-include Vtb_top__pch.h"
if [ ${#large_objects[@]} -ne 0 ]; then
  echo "tb: ${large_objects[*]} at -O0, ${#bench_objects[@]} testbench files in all"
  make -C "$out/obj" -f Vtb_top.mk -j "$build_jobs" OPT_FAST=-O0 "$text_header" "${large_objects[@]}" \
    >> "$out/build.log" 2>&1 || build_failed
fi
make -C "$out/obj" -f Vtb_top.mk -j "$build_jobs" OPT_FAST=-O1 "$text_header" \
  "${bench_objects[@]}" >> "$out/build.log" 2>&1 || build_failed
rm -f "$out/obj/Vtb_top__pch.h.fast.gch"
make -C "$out/obj" -f Vtb_top.mk -j "$build_jobs" OPT_FAST=-O2 "${keep[@]}" tb_top \
  >> "$out/build.log" 2>&1 || build_failed
echo "tb: built in $((SECONDS - start)) s ($(grep -c '%Warning' "$out/build.log") warnings in $out/build.log)"

# Run the scenarios in parallel, reporting progress
declare -A pids
declare -A began
queue=("${scenarios[@]}")
running=0
plusargs=(+seed="${TB_SEED:-1}")
[ $long -eq 1 ] && plusargs+=(+long)

launch() {
  local scenario=$1
  echo "tb: starting $scenario"
  timeout "$timeout_s" "$out/obj/tb_top" +scenario="$scenario" "${plusargs[@]}" \
    +verilator+coverage+file+"$out/logs/$scenario.dat" \
    > "$out/logs/$scenario.log" 2>&1 &
  pids[$scenario]=$!
  began[$scenario]=$SECONDS
  running=$((running + 1))
}

# Read the known misses
declare -A known_miss
while IFS=$'\t' read -r name reason; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  known_miss[$name]=$reason
done < tb/top/known_misses.tsv

passed=0
failed=0
missed=0
last_report=$SECONDS
while [ ${#queue[@]} -gt 0 ] || [ $running -gt 0 ]; do
  while [ ${#queue[@]} -gt 0 ] && [ $running -lt "$jobs" ]; do
    launch "${queue[0]}"
    queue=("${queue[@]:1}")
  done
  sleep 2

  for scenario in "${!pids[@]}"; do
    pid=${pids[$scenario]}
    if ! kill -0 "$pid" 2>/dev/null; then
      wait "$pid"
      status=$?
      unset "pids[$scenario]"
      running=$((running - 1))
      seconds=$((SECONDS - began[$scenario]))
      line=$(grep -m1 '^SUMMARY ' "$out/logs/$scenario.log" | sed 's/^SUMMARY //')
      if [ $status -eq 124 ]; then
        line="$scenario FAIL timed out after $timeout_s s"
      elif [ -z "$line" ]; then
        line="$scenario FAIL no summary, exit status $status"
      elif [ $status -ne 0 ]; then
        line="$line, exit status $status"
        line=${line/ PASS / FAIL }
      fi
      echo "$line, wall ${seconds} s" >> "$out/summary.txt"
      if [[ "$line" == "$scenario PASS"* && -n "${known_miss[$scenario]:-}" ]]; then
        failed=$((failed + 1))
        echo "tb: $scenario passed but is listed in tb/top/known_misses.tsv; take it off the list"
      elif [[ "$line" == "$scenario PASS"* ]]; then
        passed=$((passed + 1))
        echo "tb: $scenario passed in ${seconds} s"
      elif [[ -n "${known_miss[$scenario]:-}" && $status -ne 124 && "$line" != *"no summary"* ]]; then
        missed=$((missed + 1))
        echo "tb: $scenario failed as a known miss in ${seconds} s: ${known_miss[$scenario]}"
        grep -E 'ERROR|note:' "$out/logs/$scenario.log" | head -6 | sed 's/^/    /'
      else
        failed=$((failed + 1))
        echo "tb: $scenario FAILED in ${seconds} s: $line"
        grep -E 'ERROR|note:' "$out/logs/$scenario.log" | head -12 | sed 's/^/    /'
      fi
    fi
  done

  if [ $((SECONDS - last_report)) -ge 30 ] && [ $running -gt 0 ]; then
    last_report=$SECONDS
    for scenario in "${!pids[@]}"; do
      echo "tb: $scenario running $((SECONDS - began[$scenario])) s: $(grep '^\[' "$out/logs/$scenario.log" | tail -1 | cut -c1-150)"
    done
  fi
done

echo "tb: summary in $out/summary.txt"
cat "$out/summary.txt"
echo "$passed passed, $failed failed, $missed known misses"
[ $failed -eq 0 ]
