#!/bin/bash
# Flow checks: the carry-chain map, the carry trim and the crossing table
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit_flow
mkdir -p "$out"
for tool in yosys yosys-config nextpnr-ecp5 python3; do
  command -v "$tool" > /dev/null || { echo "flow: FAIL, $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
passed=0
failed=0

# Take the CCU2C model and the LUTs it uses from the installed yosys
share="$(yosys-config --datdir)/lattice"
model="$out/ccu2c_model.v"
{ sed -n '/^module LUT4(/,/^endmodule/p;/^module LUT2(/,/^endmodule/p' "$share/common_sim.vh"
  sed 's/(\* *abc9_box, *lib_whitebox *\*)//' "$share/ccu2c_sim.vh"; } > "$model"
grep -q "^module CCU2C" "$model" && grep -q "^module LUT2" "$model" \
  || { echo "flow: FAIL, no CCU2C model in $share"; echo "0 passed, 1 failed"; exit 1; }

# Prove one case of a map equal to the generic gates
prove() {
  local map=$1 case=$2
  yosys -p "
    read_verilog $out/cases.v
    hierarchy -top $case; proc; opt; alumacc; opt
    rename $case gate
    techmap -map $map gate
    tee -q -o $out/chain_cells.txt select -count gate/t:CCU2C
    read_verilog $model
    hierarchy -top gate
    flatten gate
    opt_clean
    design -stash mapped
    read_verilog $out/cases.v
    hierarchy -top $case; proc; opt; alumacc; opt
    rename $case gold
    techmap gold
    design -copy-from mapped gate
    miter -equiv -flatten -make_assert gold gate miter
    hierarchy -top miter
    sat -verify -prove-asserts -set-def-inputs miter
  " > "$out/prove.log" 2>&1 && grep -q "SAT proof finished - no model found: SUCCESS" "$out/prove.log"
}

# Prove every sum and compare of the map
cases=$(python3 tb/unit/flow/alu_cases.py "$out/cases.v")
echo "flow: proving flow/ecp5_alu.v on $cases sums and compares"
chained=0
map_failed=0
for ((k = 0; k < cases; k++)); do
  if prove flow/ecp5_alu.v "case$k"; then
    grep -qE "^0 objects" "$out/chain_cells.txt" || chained=$((chained + 1))
  else
    map_failed=$((map_failed + 1))
    echo "flow: case$k FAILED, see $out/prove.log"
  fi
done
if [ "$map_failed" -eq 0 ] && [ "$chained" -ge $((cases / 2)) ]; then
  passed=$((passed + 1))
  echo "flow: map PASS, $cases cases proved, $chained of them on CCU2C chains"
else
  failed=$((failed + 1))
  echo "flow: map FAIL, $map_failed cases not proved, $chained on CCU2C chains"
fi

# Show that the proof fails on a map with a wrong bit-0 carry
sed "s/4'b1011 : 4'b1110/4'b1110 : 4'b1011/" flow/ecp5_alu.v > "$out/ecp5_alu_bad.v"
if cmp -s flow/ecp5_alu.v "$out/ecp5_alu_bad.v"; then
  failed=$((failed + 1))
  echo "flow: mutant FAIL, the bit-0 carry table was not found in flow/ecp5_alu.v"
elif ! prove "$out/ecp5_alu_bad.v" case2; then
  passed=$((passed + 1))
  echo "flow: mutant PASS, a wrong bit-0 carry is refused"
else
  failed=$((failed + 1))
  echo "flow: mutant FAIL, the proof accepted a wrong bit-0 carry"
fi

# Pack a small design with and without the carry trim
cat > "$out/counter.v" <<'VERILOG'
module counter(input clk, input [15:0] a, input [14:0] b, output reg [15:0] sum, output reg [14:0] count, output reg less);
  always @(posedge clk) begin
    sum <= a + b;
    count <= count + 1'b1;
    less <= a[14:0] < b;
  end
endmodule
VERILOG
yosys -q -p "
  read_verilog $out/counter.v
  synth_ecp5 -nowidelut -top counter -run :map_gates
  techmap -map flow/ecp5_alu.v t:\$alu
  synth_ecp5 -nowidelut -top counter -run map_gates: -json $out/counter.json
" > "$out/counter_synth.log" 2>&1 || echo "flow: counter synthesis failed, see $out/counter_synth.log"
cp "$out/counter.json" "$out/counter_trimmed.json"
trim=$(python3 flow/carry_trim.py "$out/counter_trimmed.json" counter 2>&1)
echo "flow: $trim"
feeds() {
  nextpnr-ecp5 --85k --package CABGA756 --out-of-context --json "$1" --pack-only --write "$out/packed.json" \
    > "$out/pack.log" 2>&1 || { echo -1; return; }
  python3 -c "import json, sys; m = list(json.load(open(sys.argv[1]))['modules'].values())[0]; \
print(sum(1 for n in m['cells'] if n.startswith('\$nextpnr_CCU2C')))" "$out/packed.json"
}
before=$(feeds "$out/counter.json")
after=$(feeds "$out/counter_trimmed.json")
if [ "$before" -gt 0 ] && [ "$after" -eq 0 ]; then
  passed=$((passed + 1))
  echo "flow: trim PASS, feed CCU2C $before before and $after after the trim"
else
  failed=$((failed + 1))
  echo "flow: trim FAIL, feed CCU2C $before before and $after after the trim"
fi

# Show that a carry-in that the first half reads stays connected
python3 - "$out/counter.json" "$out/counter_read.json" <<'PYTHON'
import json, sys
netlist = json.load(open(sys.argv[1]))
module = netlist["modules"]["counter"]
for cell in module["cells"].values():
    if cell["type"] == "CCU2C" and cell["connections"]["CIN"][0] in ("0", "1"):
        cell["parameters"]["INIT0"] = "1001011010101010"
json.dump(netlist, open(sys.argv[2], "w"))
PYTHON
python3 flow/carry_trim.py "$out/counter_read.json" counter > "$out/trim_read.log" 2>&1
kept=$(python3 -c "import json, sys; m = json.load(open(sys.argv[1]))['modules']['counter']; \
print(sum(1 for c in m['cells'].values() if c['type'] == 'CCU2C' and c['connections']['CIN'] == ['x']))" "$out/counter_read.json")
if [ "$kept" = 0 ]; then
  passed=$((passed + 1))
  echo "flow: trim-keep PASS, no carry-in read by its first half was disconnected"
else
  failed=$((failed + 1))
  echo "flow: trim-keep FAIL, $kept carry-ins read by their first half were disconnected"
fi

# Run the crossing check on crafted routes
python3 tb/unit/flow/cdc_cases.py "$out/crossings" 2>&1 | tee "$out/crossings.txt"
status=${PIPESTATUS[0]}
passed=$((passed + $(grep -c "^crossings: .* PASS," "$out/crossings.txt")))
failed=$((failed + $(grep -c "^crossings: .* FAIL," "$out/crossings.txt")))
if [ "$status" -ne 0 ] && ! grep -q "^crossings: .* FAIL," "$out/crossings.txt"; then
  failed=$((failed + 1))
  echo "flow: crossings FAIL, the cases stopped with exit $status"
fi

echo "flow: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
