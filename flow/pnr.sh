#!/bin/bash
# Place and route the whole design on one seed
set -euo pipefail
cd "$(dirname "$0")/.."
seed=${1:-1}
out=${PNR_OUT:-build/pnr/seed$seed}
netlist=${PNR_NETLIST:-build/synth/olt_top.json}
mkdir -p "$out"
status=0

# Prove that this nextpnr reports hold violations before trusting a silent log
export HOLD_DEMO_OUT="$out/hold_demo"
flow/hold_demo/run.sh > "$out/hold_demo.txt" 2>&1 || status=1
tail -4 "$out/hold_demo.txt"

# Remove the outputs of an earlier run so that no report outlives a failed one
rm -f "$out"/{report.json,olt_top.config,gearing.json,placement.json,placement.png,crossings.json,summary.txt,cdc.txt}

start=$(date +%s)
echo "pnr: seed $seed, log in $out/nextpnr.log"
export OLT_PNR_OUT="$out"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" --lpf flow/olt_top.lpf \
  --placer static --seed "$seed" \
  --pre-place flow/floorplan.py --post-route flow/post_route.py --post-route flow/pins/check_clocks.py \
  --report "$out/report.json" --detailed-timing-report \
  --textcfg "$out/olt_top.config" --log "$out/nextpnr.log" > /dev/null 2>&1 || status=$?
echo "pnr: nextpnr exit $status after $(( $(date +%s) - start )) s"
flow/timing_summary.py "$out" | tee "$out/summary.txt" || status=1

# Check the routed clock crossings and draw the placement
flow/cdc_check.py flow/crossings.tsv "$out/crossings.json" > "$out/cdc.txt" || status=1
tail -25 "$out/cdc.txt"
flow/placement_png.py "$out/placement.json" "$out/placement.png" || status=1
exit $status
