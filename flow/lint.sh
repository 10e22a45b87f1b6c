#!/bin/bash
# Lint every synthesizable source
set -euo pipefail
cd "$(dirname "$0")/.."
mapfile -t files < <(flow/rtl_files.sh)
echo "lint: verilator on ${#files[@]} files"
verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module olt_top -y sim/ecp5 +libext+.v \
  rtl/common/olt_lint.vlt "${files[@]}"
echo "lint: verilator clean"

# Parse and elaborate with slang as synthesis sees it
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
yosys -q -p "read_slang -D SYNTHESIS --top olt_top $cells ${files[*]}; hierarchy -check -top olt_top"
echo "lint: yosys read_slang clean"
