#!/bin/bash
# Lint every synthesizable source
set -euo pipefail
cd "$(dirname "$0")/.."
mapfile -t files < <(flow/rtl_files.sh)
echo "lint: verilator on ${#files[@]} files"
verilator --lint-only -Wall -Wno-MULTITOP --top-module olt_top \
  rtl/common/olt_lint.vlt "${files[@]}"
echo "lint: verilator clean"

# Parse and elaborate with slang as synthesis sees it
yosys -q -p "read_slang -D SYNTHESIS --top olt_top ${files[*]}; hierarchy -check -top olt_top"
echo "lint: yosys read_slang clean"
