#!/bin/bash
# Run every unit testbench
set -uo pipefail
cd "$(dirname "$0")/.."
passed=0
failed=0
for script in tb/unit/*/run.sh tb/ref/run.sh; do
  [ -x "$script" ] || { echo "unit: $script is not executable"; failed=$((failed + 1)); continue; }
  echo "unit: running $script"
  if "$script"; then
    passed=$((passed + 1))
  else
    echo "unit: $script FAILED"
    failed=$((failed + 1))
  fi
done
echo "unit suites: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
