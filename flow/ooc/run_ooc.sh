#!/bin/bash
# Out-of-context timing of one unit
set -euo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 4 ]; then
  echo "usage: flow/ooc/run_ooc.sh <top> <clock_port> <MHz> <files...>" >&2
  exit 2
fi
top=$1
clock=$2
target=$3
shift 3
seed=${OOC_SEED:-1}

for tool in yosys nextpnr-ecp5; do
  command -v "$tool" > /dev/null || { echo "run_ooc: $tool is not on PATH" >&2; exit 1; }
done
for file in "$@"; do
  [ -f "$file" ] || { echo "run_ooc: $file is missing" >&2; exit 1; }
done

out=build/ooc/$top
mkdir -p "$out"

# Synthesize
echo "run_ooc: synthesizing $top"
yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS --top $top rtl/common/olt_pkg.sv $*
  synth_ecp5 -nowidelut -top $top -run :map_gates
  techmap -map flow/ecp5_alu.v t:\$alu
  synth_ecp5 -nowidelut -top $top -run map_gates: -json $out/$top.json
  tee -q -o $out/utilization.txt stat
" > /dev/null
python3 flow/carry_trim.py "$out/$top.json" "$top"
grep -E '^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4|PFUMX|L6MUX21)$' "$out/utilization.txt" | sed 's/^/  /'

# Constrain the clock before packing
cat > "$out/clock.py" <<PYTHON
ctx.addClock("$clock", $target)
PYTHON

# Place and route without I/O, timing must pass
echo "run_ooc: placing and routing $top at $target MHz on $clock, seed $seed"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --seed "$seed" \
  --json "$out/$top.json" --pre-pack "$out/clock.py" \
  --report "$out/report.json" --log "$out/nextpnr.log" --quiet || status=$?

# Read the achieved frequency from the log
line=$(grep -E "Max frequency for clock +'$clock'" "$out/nextpnr.log" | tail -1 || true)
if [ -z "$line" ]; then
  echo "run_ooc: FAIL, no frequency for $clock in $out/nextpnr.log" >&2
  exit 1
fi
echo "  ${line#Info: }"
fmax=$(echo "$line" | sed -E 's/.*: *([0-9.]+) MHz.*/\1/')
echo "$top $clock target $target MHz achieved $fmax MHz seed $seed" > "$out/fmax.txt"

if [ "$status" -ne 0 ] || ! awk -v f="$fmax" -v t="$target" 'BEGIN { exit !(f >= t) }'; then
  echo "run_ooc: FAIL, $top reaches $fmax MHz against $target MHz" >&2
  exit 1
fi
echo "run_ooc: $top meets $target MHz ($fmax MHz)"
