#!/usr/bin/env bash
# Murphi model checks
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_TIME_LIMIT:-300}
threads=${MODEL_THREADS:-0}

# Check the tools
for tool in rumur cc timeout python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (install the Debian package rumur and a C compiler)"
    exit 1
  fi
done

# Collect the options and models
liveness=0
models=()
for arg in "$@"; do
  case $arg in
    --liveness) liveness=1 ;;
    -*) echo "model: unknown option $arg"; exit 1 ;;
    *) models+=("$arg") ;;
  esac
done
if [ ${#models[@]} -eq 0 ]; then
  models=("$root/model/handoff.m" "$root/model/grant_pipe.m" grant_park grant_last)
fi
mkdir -p "$out"

# Derive the shaped pipeline model from grant_pipe.m
# Every constant must be found, so that a renamed one cannot leave the run unshaped.
derive_park() {
  local source=$root/model/grant_pipe.m
  local target=$out/grant_park.m
  local edits=(SHAPING:1 SCRUB:0)
  local script=() name value cover

  # Take 3 nodes for the liveness proof, which does not end within 30 min at 4.
  # The return buffer stall needs 4 nodes, and so does a burst that ends short
  # of the tail now that a parking offer starts none, so both covers go too.
  if [ $liveness -eq 1 ]; then
    edits+=(NODES:3)
    for cover in 'cover "chase read waits for return buffer space"' \
                 'cover "burst starts at the known next node"'; do
      if [ "$(grep -c "^ *$cover" "$source")" -ne 1 ]; then
        echo "model: grant_park: $cover not found once in $source"
        return 1
      fi
      script+=(-e "/^ *$cover/d")
    done
  fi

  for edit in "${edits[@]}"; do
    name=${edit%%:*}
    value=${edit#*:}
    if [ "$(grep -c "^  $name: [0-9]*;" "$source")" -ne 1 ]; then
      echo "model: grant_park: constant $name not found once in $source"
      return 1
    fi
    script+=(-e "s/^  $name: [0-9]*;/  $name: $value;/")
  done
  sed "${script[@]}" "$source" > "$target"
}

# Derive the run of the last LLID of a round from grant_pipe.m
# Its offers in every cycle beside another LLID pass the time limit together
# with the scrub offers, so this run leaves those out.
derive_last() {
  local source=$root/model/grant_pipe.m
  local target=$out/grant_last.m
  local script=() edit name value

  for edit in LAST:1 SCRUB:0; do
    name=${edit%%:*}
    value=${edit#*:}
    if [ "$(grep -c "^  $name: [0-9]*;" "$source")" -ne 1 ]; then
      echo "model: grant_last: constant $name not found once in $source"
      return 1
    fi
    script+=(-e "s/^  $name: [0-9]*;/  $name: $value;/")
  done
  sed "${script[@]}" "$source" > "$target"
}

passed=0
failed=0

# Check the model traces against their line format
cases=${MODEL_CASES:-$root/tests/cases}
traces=("$cases"/model_*.txt)
if [ ! -f "${traces[0]}" ]; then
  echo "model: no model traces in $cases"
  failed=$((failed + 1))
else
  echo "model: checking ${#traces[@]} traces in $cases"
  # The replay's own reader checks the format, so both read a trace alike
  if python3 "$root/tb/unit/replay/trace.py" --check "${traces[@]}" | sed 's/^trace: /model: /'; then
    echo "model: traces pass"
    passed=$((passed + 1))
  else
    echo "model: traces FAIL"
    failed=$((failed + 1))
  fi
fi

for model in "${models[@]}"; do
  if [ "$model" = grant_park ]; then
    if ! derive_park; then
      failed=$((failed + 1))
      continue
    fi
    model=$out/grant_park.m
  elif [ "$model" = grant_last ]; then
    if ! derive_last; then
      failed=$((failed + 1))
      continue
    fi
    model=$out/grant_last.m
  fi
  name=$(basename "$model" .m)
  if [ ! -f "$model" ]; then
    echo "model: $name: $model not found"
    failed=$((failed + 1))
    continue
  fi

  # Add the drain property for a liveness run
  source=$model
  if [ $liveness -eq 1 ]; then
    source=$out/$name.liveness.m
    cp "$model" "$source"
    printf '\nliveness "stopped traffic drains"\n  !quiet | quiescent();\n' >> "$source"
  fi

  echo "model: $name: generating the verifier"
  if ! rumur --threads "$threads" --output "$out/$name.c" "$source" > "$out/$name.rumur.log" 2>&1; then
    cat "$out/$name.rumur.log"
    echo "model: $name: FAIL (rumur rejected the model)"
    failed=$((failed + 1))
    continue
  fi

  echo "model: $name: compiling"
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc.log" 2>&1; then
    cat "$out/$name.cc.log"
    echo "model: $name: FAIL (verifier did not compile)"
    failed=$((failed + 1))
    continue
  fi

  echo "model: $name: checking, limit ${limit} s, log $out/$name.log"
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  elapsed=$(( $(date +%s) - start ))

  # Read the verdict from the summary
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$name.log" | tail -n 1)
  grep -E '^[[:space:]]+cover ' "$out/$name.log" | sed "s/^[[:space:]]*/model: $name: /"
  if [ $status -eq 124 ]; then
    echo "model: $name: FAIL (still running after ${limit} s)"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] || ! grep -q 'No error found' "$out/$name.log" || [ -z "$states" ]; then
    grep -E -A3 'error trace for the error|error\(s\) found|not hit' "$out/$name.log" | head -n 20
    echo "model: $name: FAIL (exit $status after ${elapsed} s, trace in $out/$name.log)"
    failed=$((failed + 1))
  else
    echo "model: $name: pass, $states states in ${elapsed} s"
    passed=$((passed + 1))
  fi
done

echo "model: $passed passed, $failed failed"
[ $failed -eq 0 ]
