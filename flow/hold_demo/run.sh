#!/bin/bash
# Hold check demonstration
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${HOLD_DEMO_OUT:-build/hold_demo}
mkdir -p "$out"
rm -f "$out/result.txt"
for tool in yosys nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "hold_demo: FAIL, $tool not found"; exit 1; }
done

# Synthesize the two delayed-clock paths
echo "hold_demo: synthesizing flow/hold_demo/hold_demo.sv"
yosys -q -l "$out/yosys.log" -p "
  read_slang --top hold_demo flow/hold_demo/hold_demo.sv
  synth_ecp5 -top hold_demo -json $out/hold_demo.json
"

# Place and route without any allow-fail option
echo "hold_demo: placing and routing, log in $out/nextpnr.log"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed 1 \
  --json "$out/hold_demo.json" --lpf flow/hold_demo/hold_demo.lpf \
  --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?

# Make sure the checker rejects the same log with its hold lines removed
grep -v "Hold/min" "$out/nextpnr.log" > "$out/nextpnr_stripped.log"
if python3 flow/hold_demo/check.py "$out/nextpnr_stripped.log" "$status" > "$out/stripped.txt"; then
  echo "hold_demo: FAIL, the checker passed a log without hold lines"
  exit 1
fi
echo "hold_demo: the checker rejects the log without its hold lines"

# Check the real log and record the result for the full-size routes
python3 flow/hold_demo/check.py "$out/nextpnr.log" "$status" "$out/result.txt"
