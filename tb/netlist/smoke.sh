#!/bin/bash
# Top-level smoke scenario on the synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=${NETLIST:-build/synth/olt_top.v}
out=${NETLIST_OUT:-build/netlist}
for tool in verilator yosys-config sed; do
  command -v "$tool" > /dev/null || { echo "netlist-smoke: FAIL, $tool not found"; exit 1; }
done

# Take the installed cell models where they lie. DP16KD is only a black box
# there, so the project's own model in sim/ecp5 stands in for it.
cells="$(yosys-config --datdir)/ecp5"
generic="$(yosys-config --datdir)/simcells.v"
for file in "$netlist" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$generic"; do
  [ -f "$file" ] || { echo "netlist-smoke: FAIL, $file is missing"; exit 1; }
done
mkdir -p "$out"

# Rename the netlist's top so that the shell can take its name
echo "netlist-smoke: renaming the top of $netlist"
sed 's/^module olt_top(/module olt_top_gates(/' "$netlist" > "$out/olt_top_gates.v"
if ! grep -q "^module olt_top_gates(" "$out/olt_top_gates.v"; then
  echo "netlist-smoke: FAIL, no module olt_top in $netlist"
  exit 1
fi

# Build the testbench on the netlist and run the scenarios. Split functions
# and -O1 keep the C++ compile of the flat netlist near 15 minutes.
shopt -s nullglob
models=(sim/ecp5/*.v)
shopt -u nullglob
split=${NETLIST_VFLAGS:---output-split 5000 --output-split-cfuncs 500 -CFLAGS -O1}
TB_BUILD="$out/tb" \
TB_DUT_FILES="$out/olt_top_gates.v tb/netlist/olt_top_shell.sv ${models[*]} $cells/common_sim.vh $cells/ccu2c_sim.vh $generic" \
TB_VFLAGS="+define+TB_NETLIST -I$cells $split" \
TB_JOBS=${TB_JOBS:-1} TB_BUILD_JOBS=${TB_BUILD_JOBS:-3} TB_TIMEOUT=${TB_TIMEOUT:-3600} \
  tb/top/run.sh "${@:-smoke}"
