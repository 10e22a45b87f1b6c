#!/bin/bash
# Release runs from a clean checkout
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: flow/release.sh [--dry-run] [--keep-going] [--from STAGE] [--only STAGE,...]"
  echo "stages: ${order[*]}"
  echo "JOBS=n sets the cores to use (default 4); from 12 on, independent stages run side by side"
}

order=(lint unit tb synth pnr-seeds bitstream coverage netlist-runs fourstate rates shaping-rates ooc-grant hold-demo)
dry_run=0
keep_going=0
from=""
only=""
while [ $# -gt 0 ]; do
  case "$1" in
    --dry-run) dry_run=1 ;;
    --keep-going) keep_going=1 ;;
    --from) from=${2:-}; shift ;;
    --only) only=${2:-}; shift ;;
    -h|--help) usage; exit 0 ;;
    *) echo "release: unknown option $1"; usage; exit 1 ;;
  esac
  shift
done
for name in $from ${only//,/ }; do
  [[ " ${order[*]} " == *" $name "* ]] || { echo "release: unknown stage $name"; usage; exit 1; }
done

jobs=${JOBS:-4}
[[ "$jobs" =~ ^[0-9]+$ && "$jobs" -ge 1 ]] || { echo "release: JOBS must be a positive number"; exit 1; }
side_by_side=0
[ "$jobs" -ge 12 ] && side_by_side=1

# Share the cores out between the stages that may run together
if [ $side_by_side -eq 1 ]; then
  tb_jobs=$(( jobs - 3 < 12 ? jobs - 3 : 12 ))
  coverage_jobs=3
  rates_jobs=3
  netlist_jobs=2
else
  tb_jobs=$jobs
  coverage_jobs=$jobs
  rates_jobs=$jobs
  netlist_jobs=$jobs
fi

# Each stage's command and the place its result lies
declare -A command
declare -A result_at
while IFS='|' read -r name run result; do
  command[$name]=$run
  result_at[$name]=$result
done << EOF
lint|make -s lint|build/release/lint.log
unit|make -s unit|build/unit/*.log
tb|TB_BUILD=build/tb TB_JOBS=$tb_jobs TB_BUILD_JOBS=$tb_jobs tb/top/run.sh|build/tb/summary.txt
synth|make -s synth|build/synth/utilization.txt
pnr-seeds|make -s pnr-seeds SEEDS='1 2 3 4'|build/pnr/seed{1,2,3,4}/summary.txt and cdc.txt
bitstream|ecppack --compress build/pnr/seed1/olt_top.config build/pnr/seed1/olt_top.bit|build/pnr/seed1/olt_top.bit
coverage|TB_JOBS=$coverage_jobs TB_BUILD_JOBS=$coverage_jobs make -s coverage|runs/coverage.md
netlist-runs|TB_JOBS=$netlist_jobs TB_BUILD_JOBS=$netlist_jobs make -s netlist-runs|build/netlist/runs.md
fourstate|make -s fourstate|build/fourstate/run.log
rates|TB_JOBS=$rates_jobs TB_BUILD_JOBS=$rates_jobs make -s rates|build/rates/rates.md
shaping-rates|TB_JOBS=$rates_jobs TB_BUILD_JOBS=$rates_jobs SHAPING_OUT=build/shaping_rates make -s shaping-rates|build/shaping_rates/summary.txt
ooc-grant|flow/ooc/run_ooc.sh grant_pipe clk 100 rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/sdp_ram.sv rtl/common/tdp_ram.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/alloc/*.sv|build/ooc/grant_pipe/fmax.txt
hold-demo|make -s hold-demo|build/hold_demo/result.txt
EOF

# Stages that run together when the cores allow; bitstream follows pnr-seeds
if [ $side_by_side -eq 1 ]; then
  groups=("lint" "unit tb synth" "pnr-seeds+bitstream coverage netlist-runs fourstate rates shaping-rates ooc-grant hold-demo")
else
  groups=("${order[@]}")
fi

# Pick the stages asked for
declare -A wanted
started=0
for name in "${order[@]}"; do
  [ "$name" = "$from" ] && started=1
  if [ -n "$only" ]; then
    [[ ",$only," == *",$name,"* ]] && wanted[$name]=1
  elif [ -z "$from" ] || [ $started -eq 1 ]; then
    wanted[$name]=1
  fi
done

out=build/release
commit=$(git rev-parse --short HEAD)
[ -z "$(git status --porcelain -- rtl tb flow sim Makefile)" ] || commit="$commit with local changes"
echo "release: commit $commit, JOBS=$jobs, $([ $side_by_side -eq 1 ] && echo "stages side by side" || echo "one stage at a time")"

if [ $dry_run -eq 1 ]; then
  step=0
  for group in "${groups[@]}"; do
    step=$((step + 1))
    echo "release: step $step"
    for chain in $group; do
      for name in ${chain//+/ }; do
        state="run"
        [ -n "${wanted[$name]:-}" ] || state="skip"
        echo "  $state $name: ${command[$name]}  -> ${result_at[$name]}"
      done
    done
  done
  exit 0
fi

mkdir -p "$out"
summary=$out/summary.md
{
  echo "# Release runs"
  echo
  echo "Commit $commit, started $(date -u '+%Y-%m-%d %H:%M UTC'), JOBS=$jobs."
  echo
  echo "| Stage | Result | Seconds | Result lies in |"
  echo "|---|---|---:|---|"
} > "$summary"

# Run one chain of stages, each logged on its own
run_chain() {
  local name
  local begin
  local broken=0
  for name in ${1//+/ }; do
    if [ -z "${wanted[$name]:-}" ]; then
      echo "| $name | not asked for | | |" >> "$summary"
      continue
    fi
    if [ $broken -eq 1 ] && [ $keep_going -eq 0 ]; then
      echo "| $name | not run, an earlier stage failed | | |" >> "$summary"
      continue
    fi
    begin=$SECONDS
    echo "release: $name started, log in $out/$name.log"
    if bash -c "${command[$name]}" > "$out/$name.log" 2>&1; then
      echo "| $name | pass | $((SECONDS - begin)) | ${result_at[$name]} |" >> "$summary"
      echo "release: $name passed in $((SECONDS - begin)) s"
    else
      echo "| $name | FAIL | $((SECONDS - begin)) | ${result_at[$name]}, $out/$name.log |" >> "$summary"
      echo "release: $name FAILED after $((SECONDS - begin)) s, last lines of $out/$name.log:"
      tail -15 "$out/$name.log" | sed 's/^/    /'
      broken=1
    fi
  done
  return $broken
}

stop_running() {
  local pid
  for pid in "${!running[@]}"; do
    echo "release: stopping ${running[$pid]}"
    kill -- "-$pid" 2> /dev/null
    wait "$pid" 2> /dev/null
    echo "| ${running[$pid]//+/ and } | stopped after another stage failed | | |" >> "$summary"
  done
  running=()
}

start=$SECONDS
broken=0
for group in "${groups[@]}"; do
  declare -A running=()
  for chain in $group; do
    asked=0
    for name in ${chain//+/ }; do
      [ -n "${wanted[$name]:-}" ] && asked=1
    done
    if [ $asked -eq 0 ]; then
      run_chain "$chain"
      continue
    fi
    setsid bash -c "$(declare -p out summary keep_going wanted command result_at); $(declare -f run_chain); run_chain '$chain'" &
    running[$!]=$chain
  done

  # Wait for the group, and stop the rest of it on a failure unless asked to go on
  last_report=$SECONDS
  while [ ${#running[@]} -gt 0 ]; do
    sleep 5
    for pid in "${!running[@]}"; do
      kill -0 "$pid" 2> /dev/null && continue
      wait "$pid" || broken=1
      unset "running[$pid]"
    done
    if [ $broken -eq 1 ] && [ $keep_going -eq 0 ]; then
      stop_running
    fi
    if [ $((SECONDS - last_report)) -ge 300 ] && [ ${#running[@]} -gt 0 ]; then
      last_report=$SECONDS
      echo "release: $((SECONDS - start)) s, still running: ${running[*]}"
    fi
  done
  unset running
  [ $broken -eq 1 ] && [ $keep_going -eq 0 ] && break
done

echo >> "$summary"
if [ $broken -eq 1 ]; then
  failed=$(grep "| FAIL |" "$summary" | cut -d'|' -f2 | xargs)
  echo "Failed: $failed." >> "$summary"
  echo "release: FAILED $failed after $((SECONDS - start)) s, summary in $summary"
  cat "$summary"
  exit 1
fi
echo "Every stage asked for passed in $((SECONDS - start)) s." >> "$summary"
echo "release: every stage passed in $((SECONDS - start)) s, summary in $summary"
cat "$summary"
