#!/bin/bash
# Four-state run of the synthesized netlist in Icarus
set -uo pipefail
cd "$(dirname "$0")/../.."
netlist=${NETLIST:-build/synth/olt_top.v}
out=${FOURSTATE_OUT:-build/fourstate}
run_us=${FOURSTATE_US:-40}
for tool in iverilog vvp yosys-config; do
  command -v "$tool" > /dev/null || { echo "fourstate: FAIL, $tool not found"; exit 1; }
done
cells="$(yosys-config --datdir)/ecp5"
generic="$(yosys-config --datdir)/simcells.v"
for file in "$netlist" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$generic"; do
  [ -f "$file" ] || { echo "fourstate: FAIL, $file is missing"; exit 1; }
done
mkdir -p "$out"

# Check the multiplier and block RAM models on their own
for check in mult_model:MULT18X18D ram_model:DP16KD; do
  bench=${check%%:*}
  model=${check#*:}
  rm -f "$out/$bench.log"
  iverilog -g2012 -o "$out/$bench.vvp" -s "${bench}_tb" "tb/netlist/${bench}_tb.sv" "sim/ecp5/$model.v" \
    && vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
  if ! grep -q "^[A-Z_]*MODEL PASS" "$out/$bench.log" 2> /dev/null; then
    cat "$out/$bench.log" 2> /dev/null
    echo "fourstate: FAIL, the $model model check did not pass"
    exit 1
  fi
  grep "_MODEL" "$out/$bench.log"
done

# Compile the bench first, so that its time scale holds for the netlist and
# models. The installed cell models are taken where they lie, and the
# project's DP16KD model stands in for the black box there.
echo "fourstate: compiling $netlist with Icarus"
start=$SECONDS
if ! iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb -I"$cells" \
    tb/netlist/fourstate_tb.sv "$netlist" sim/ecp5/*.v "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$generic" \
    > "$out/compile.log" 2>&1; then
  tail -20 "$out/compile.log"
  echo "fourstate: FAIL, Icarus did not compile the netlist"
  exit 1
fi
echo "fourstate: compiled in $((SECONDS - start)) s"

# Run from power-on and demand the verdict line. Line buffering keeps the
# progress lines coming through the pipe.
start=$SECONDS
stdbuf -oL vvp -n "$out/fourstate.vvp" +run_us="$run_us" 2>&1 | tee "$out/run.log"
echo "fourstate: ran in $((SECONDS - start)) s"
if grep -q "^FOURSTATE PASS" "$out/run.log"; then
  exit 0
fi
grep -q "^FOURSTATE FAIL" "$out/run.log" || echo "fourstate: FAIL, the run printed no verdict"
exit 1
