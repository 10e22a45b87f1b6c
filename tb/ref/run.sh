#!/bin/bash
# Build and run the reference model unit tests
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/tb/ref
mkdir -p "$out"

echo "ref: compiling unit tests"
g++ -std=c++17 -O2 -Wall -Wextra -Werror -o "$out/test_ref" \
  tb/ref/test_ref.cpp tb/ref/ref_model.cpp tb/ref/ref_dpi.cpp

echo "ref: running unit tests"
"$out/test_ref" "$@"

# Plant one error at a time in a copy of the shaping arithmetic, and expect
# the named test to fail on it
plants=(
  'bucket cap@result.level = std::min(cap, bucket.level + result.product);@result.level = bucket.level + result.product;@refill capped at the burst'
  'reciprocal rounding@mantissa = static_cast<int>((numerator + rate - 1) / rate);@mantissa = static_cast<int>(numerator / rate);@reciprocal of every rate'
  'shortfall rounding@int64_t shortfall = (-level >> 6) + 1;@int64_t shortfall = (-level >> 6);@due tick covers the shortfall'
  'burst flag@flags.above_both = total - both > 0 && cap - both > 0;@flags.above_both = total - both > 0;@above after both needs the burst'
  'stamp clamp@if (result.delta >= kDeltaClamp) {@if (result.delta > kDeltaClamp) {@elapsed ticks saturate'
  'parked offer@if (state.parked && !fresh) return pass;@if (state.parked && !fresh && false) return pass;@offer in flight behind a park'
  'level 0 release@slot.release = due | 1;@slot.release = due & ~int64_t(1);@calendar slots of chosen'
  'bound tick@now.rate \* 128, now.shaped};@now.rate * 256, now.shaped};@bound admits burst'
)
caught=0
for plant in "${plants[@]}"; do
  IFS='@' read -r name from to test <<< "$plant"
  sed "s#$from#${to//&/\\&}#" tb/ref/ref_model.cpp > "$out/planted.cpp"
  if cmp -s tb/ref/ref_model.cpp "$out/planted.cpp"; then
    echo "ref: plant '$name' matched nothing in ref_model.cpp"
    exit 1
  fi
  echo "ref: planting $name"
  g++ -std=c++17 -O2 -Itb/ref -o "$out/test_planted" tb/ref/test_ref.cpp "$out/planted.cpp" \
    tb/ref/ref_dpi.cpp
  "$out/test_planted" > "$out/planted.log" || true
  if grep -q "^FAIL $test" "$out/planted.log"; then
    caught=$((caught + 1))
  else
    echo "ref: plant '$name' was not caught by '$test'"
    exit 1
  fi
done
echo "ref: ${caught} of ${#plants[@]} planted errors caught"
