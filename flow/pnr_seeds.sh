#!/bin/bash
# Place and route the committed seed and three others side by side
set -uo pipefail
cd "$(dirname "$0")/.."
seeds=${*:-1 2 3 4}
out=${PNR_SEEDS_OUT:-build/pnr}
mkdir -p "$out"

# Start one nextpnr per seed, since each uses one core
declare -A pids
for seed in $seeds; do
  echo "pnr-seeds: starting seed $seed"
  PNR_OUT="$out/seed$seed" flow/pnr.sh "$seed" > "$out/seed$seed.log" 2>&1 &
  pids[$seed]=$!
done

# Collect each seed's result
failed=0
for seed in $seeds; do
  if wait "${pids[$seed]}"; then
    echo "pnr-seeds: seed $seed met every check"
  else
    echo "pnr-seeds: seed $seed FAILED, see $out/seed$seed.log"
    failed=$((failed + 1))
  fi
  grep -h '^' "$out/seed$seed/summary.txt" 2>/dev/null | sed "s/^/  seed $seed: /" | head -20
done
echo "pnr-seeds: $(( $(wc -w <<< "$seeds") - failed )) passed, $failed failed"
[ $failed -eq 0 ]
