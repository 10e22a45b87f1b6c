#!/bin/bash
# Pack the synthesized design for the device
set -euo pipefail
cd "$(dirname "$0")/.."
out=build/pack
mkdir -p "$out"
echo "pack: nextpnr-ecp5 --pack-only on build/synth/olt_top.json"
nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json build/synth/olt_top.json --lpf flow/olt_top.lpf \
  --pack-only --log "$out/nextpnr.log" > /dev/null 2>&1 || {
    echo "pack: FAILED, last lines of $out/nextpnr.log:"; tail -20 "$out/nextpnr.log"; exit 1; }
flow/utilization.py "$out/nextpnr.log" | tee "$out/utilization.txt"
