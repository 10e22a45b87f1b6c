#!/bin/bash
# Run every unit testbench, suites side by side
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/unit
mkdir -p "$logs"
suites=(tb/unit/*/run.sh tb/ref/run.sh)
declare -A pids

# Start each suite with its own log
for script in "${suites[@]}"; do
  name=$(basename "$(dirname "$script")")
  if [ ! -x "$script" ]; then
    echo "unit: $script is not executable" > "$logs/$name.log"
    echo "exit 1" >> "$logs/$name.log"
    continue
  fi
  echo "unit: starting $script"
  ( "$script" > "$logs/$name.log" 2>&1; echo "exit $?" >> "$logs/$name.log" ) &
  pids[$name]=$!
done

# Wait for each and report its closing line
passed=0
failed=0
for script in "${suites[@]}"; do
  name=$(basename "$(dirname "$script")")
  [ -n "${pids[$name]:-}" ] && wait "${pids[$name]}"
  status=$(tail -1 "$logs/$name.log")
  summary=$(grep -E "(^|: )[0-9]+ passed, [0-9]+ failed" "$logs/$name.log" | tail -1)
  if [ "$status" = "exit 0" ]; then
    passed=$((passed + 1))
    echo "unit: $name ok (${summary:-no summary line})"
  else
    failed=$((failed + 1))
    echo "unit: $name FAILED (${summary:-no summary line}), last lines of $logs/$name.log:"
    tail -15 "$logs/$name.log" | sed 's/^/    /'
  fi
done
echo "unit suites: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
