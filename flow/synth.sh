#!/bin/bash
# Synthesize the design for the LFE5U-85F
set -euo pipefail
cd "$(dirname "$0")/.."
top=${1:-olt_top}
out=${2:-build/synth}
mkdir -p "$out"
mapfile -t files < <(flow/rtl_files.sh)
cells="$(yosys-config --datdir)/ecp5/cells_bb.v"

# Map LUTs against a delay target, in ABC's picoseconds. Without one, ABC
# relaxes every path to the depth of the deepest path in the whole design, so
# the allocator's loops came out with up to 18 LUT levels.
delay_target=4600

# Read, elaborate and map, with the project's carry chains for constant carry-ins
yosys -q -l "$out/yosys.log" -p "
  read_slang -D SYNTHESIS --top $top $cells ${files[*]}
  synth_ecp5 -nowidelut -top $top -run :map_gates
  techmap -map flow/ecp5_alu.v t:\$alu
  synth_ecp5 -nowidelut -top $top -run map_gates:map_luts
  check -latchonly -assert
  techmap -map +/lattice/latches_map.v
  abc9 -W 300 -D $delay_target
  clean
  synth_ecp5 -nowidelut -top $top -run map_cells: -json $out/$top.json
  tee -o $out/utilization.txt stat
  write_verilog -noattr $out/$top.v
"

# Leave unused carry pins open so that nextpnr adds no feed cells
python3 flow/carry_trim.py "$out/$top.json" "$top"
grep -E "Number of cells|LUT4|TRELLIS_FF|DP16KD|MULT18X18D|EHXPLLL|TRELLIS_IO|IDDRX2F|ODDRX2F|CCU2C" "$out/utilization.txt" | head -20
