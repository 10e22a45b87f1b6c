#!/bin/bash
# Allocator and scheduler resources per slice
set -euo pipefail
cd "$(dirname "$0")/.."
flow=$PWD/flow
revision=${1:-HEAD}
out=$(realpath -m "${2:-build/unit_budget}")
for tool in yosys yosys-config python3 git tar; do
  command -v "$tool" > /dev/null || { echo "unit-budget: FAIL, $tool not found"; exit 1; }
done
commit=$(git rev-parse --short=7 --verify "$revision^{commit}" 2> /dev/null) \
  || { echo "unit-budget: FAIL, no commit $revision"; exit 1; }

# Take the commit's own sources, never the working tree
src=$out/src
rm -rf "$src" "$out/flat" "$out/hier_stat.txt" "$out/unit_budget.md"
mkdir -p "$src"
git archive "$commit" | tar -x -C "$src"
[ -x "$src/flow/rtl_files.sh" ] || { echo "unit-budget: FAIL, no flow/rtl_files.sh in $commit"; exit 1; }
echo "unit-budget: sources of $commit in $src, reports in $out"
mapfile -t files < <(cd "$src" && flow/rtl_files.sh)
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Take the synth_ecp5 options of the commit's own flow
# The instances are mapped with the stock carry chains, as the release 1.0
# baseline was, also where the flow maps its own.
mapfile -t options < <(sed -n 's/^ *synth_ecp5 \(.*\)-top .*/\1/p' "$src/flow/synth.sh" | sort -u)
[ ${#options[@]} -eq 1 ] || { echo "unit-budget: FAIL, no single set of synth_ecp5 options in flow/synth.sh"; exit 1; }
echo "unit-budget: synth_ecp5 options: ${options[0]}"

# Synthesize the flat design for scale, exactly as the flow does
echo "unit-budget: flat synthesis with flow/synth.sh of $commit, log in $out/flat.txt"
start=$SECONDS
(cd "$src" && flow/synth.sh olt_top "$out/flat" > "$out/flat.txt" 2>&1) &
flat_pid=$!

# Map every instance as a module of its own, with the same options
echo "unit-budget: hierarchical synthesis of ${#files[@]} files, log in $out/hier.log"
(cd "$src" && yosys -q -l "$out/hier.log" -p "
  read_slang --keep-hierarchy -D SYNTHESIS --top olt_top $cells ${files[*]}
  synth_ecp5 ${options[0]}-noflatten -top olt_top
  tee -o $out/hier_stat.txt stat
") || { echo "unit-budget: FAIL, hierarchical synthesis stopped"; wait "$flat_pid"; exit 1; }
echo "unit-budget: hierarchical synthesis took $((SECONDS - start)) s"
wait "$flat_pid" || { echo "unit-budget: FAIL, flat synthesis stopped, see $out/flat.txt"; exit 1; }
echo "unit-budget: flat synthesis took $((SECONDS - start)) s"

# Sum the instances of each unit and slice
python3 "$flow/unit_budget.py" --commit "$commit" --options "${options[0]}" --yosys "$(yosys -V)" \
  --flat "$out/flat/utilization.txt" "$out/hier_stat.txt" > "$out/unit_budget.md" \
  || { cat "$out/unit_budget.md"; exit 1; }
cat "$out/unit_budget.md"
