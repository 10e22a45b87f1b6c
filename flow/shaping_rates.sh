#!/bin/bash
# Full-length peak-rate shaping runs
set -uo pipefail
cd "$(dirname "$0")/.."
for tool in g++ verilator git; do
  command -v "$tool" > /dev/null || { echo "shaping-rates: FAIL, $tool not found"; exit 1; }
done
read -r -a scenarios <<< "${*:-shape_slow shape_fast shape_alone shape_mix shape_parked}"
out=${SHAPING_OUT:-build/shaping_rates}
commit=$(git rev-parse --short HEAD)
[ -z "$(git status --porcelain -- rtl tb)" ] || commit="$commit with local changes"
mkdir -p "$out"
status=0

# Serial runs of the reference model: the slowest rate over 120 frames and
# the fastest over 200,000
echo "shaping-rates: reference model runs on $commit"
g++ -std=c++17 -O2 -o "$out/test_ref" tb/ref/test_ref.cpp tb/ref/ref_model.cpp tb/ref/ref_dpi.cpp \
  || exit 1
"$out/test_ref" --rates > "$out/model.log" || status=1
grep -E '^  R |^FAIL|passed,' "$out/model.log"

# Top-level scenarios at full length, where a known miss still fails
echo "shaping-rates: ${scenarios[*]} at full length on $commit"
rm -rf "$out/logs"
TB_BUILD="$out" TB_JOBS=${TB_JOBS:-4} TB_BUILD_JOBS=${TB_BUILD_JOBS:-4} TB_TIMEOUT=${TB_TIMEOUT:-5400} \
  tb/top/run.sh --long "${scenarios[@]}" || status=1
for scenario in "${scenarios[@]}"; do
  if ! grep -q "^$scenario PASS" "$out/summary.txt"; then
    echo "shaping-rates: $scenario did not pass"
    status=1
  fi
done
grep -h 'of its rate\|rate: offered' "$out"/logs/*.log
exit $status
