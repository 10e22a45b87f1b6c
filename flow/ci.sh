#!/bin/bash
# Lint, unit tests, top-level testbench, synthesis, pack and planted faults
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
start=$(date +%s)
failures=()

# Run the quick static checks first
flow/lint.sh || failures+=(lint)
python3 flow/check_constraints.py || failures+=(constraints)

# Run the long stages side by side
( flow/unit.sh > build/ci/unit.log 2>&1; echo "exit $?" >> build/ci/unit.log ) &
unit_pid=$!
( tb/top/run.sh > build/ci/tb.log 2>&1; echo "exit $?" >> build/ci/tb.log ) &
tb_pid=$!
( make -s synth pack > build/ci/synth.log 2>&1; echo "exit $?" >> build/ci/synth.log ) &
synth_pid=$!

for stage in unit tb synth; do
  pid_name="${stage}_pid"
  wait "${!pid_name}"
  echo "ci: $stage finished after $(( $(date +%s) - start )) s"
  grep -vE "^exit [0-9]+$" "build/ci/$stage.log" | tail -40
  [ "$(tail -1 "build/ci/$stage.log")" = "exit 0" ] || failures+=("$stage")
done

# Plant the drawn faults and expect each to be caught
python3 flow/faults/run.py --timeout 1500 || failures+=(faults)

echo "ci: $(( $(date +%s) - start )) s"
stages=7
if [ "${#failures[@]}" -ne 0 ]; then
  echo "ci: FAILED stages: ${failures[*]}"
  echo "ci: $((stages - ${#failures[@]})) passed, ${#failures[@]} failed"
  exit 1
fi
echo "ci: all stages passed"
echo "ci: $stages passed, 0 failed"
