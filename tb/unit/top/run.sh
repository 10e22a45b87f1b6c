#!/bin/bash
# Top level, clock plan, pin plan and ECP5 model tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/top/unit
mkdir -p "$out"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "top: ok   $2"
  else
    failed=$((failed + 1))
    echo "top: FAIL $2"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

for tool in verilator iverilog vvp yosys yosys-config python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    record 1 "$tool is not installed"
    finish
  fi
done

cells="$(yosys-config --datdir)/ecp5/cells_bb.v"
common=(rtl/common/olt_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/alloc/chan_time.sv)
units=(clock_restart clock_tree link_io olt_io)
sources=("${common[@]}" rtl/top/clock_restart.sv rtl/top/clock_tree.sv rtl/top/link_io.sv rtl/top/olt_io.sv)

# Lint and parse each unit with the files below it
for unit in "${units[@]}"; do
  verilator --lint-only -Wall --timing --timescale 1ns/1ps -Irtl/common -y sim/ecp5 +libext+.v \
    rtl/common/olt_lint.vlt "${sources[@]}" --top-module "$unit" > "$out/lint_$unit.log" 2>&1
  record $? "verilator lint of $unit"
  yosys -q -p "read_slang -D SYNTHESIS $cells ${sources[*]} --top $unit; hierarchy -check -top $unit" \
    > "$out/parse_$unit.log" 2>&1
  record $? "yosys parse of $unit"
done
for model in sim/ecp5/*.v; do
  verilator --lint-only -Wall --timing "$model" > "$out/lint_$(basename "$model" .v).log" 2>&1
  record $? "verilator lint of $model"
done

# Pin plan up to date and matching the olt_top ports
flow/pins/gen_pins.py --check --top rtl/top/olt_top.sv > "$out/pins_check.log" 2>&1
record $? "LPF and pin plan regenerate unchanged, olt_top ports match"

# The generator must refuse bad inputs and leave its outputs alone
refuse() {
  local label=$1
  local folder="$out/pins_$label"
  rm -rf "$folder"
  mkdir -p "$folder"
  cp flow/pins/*.csv "$folder/"
  python3 - "$folder" "$2" "$3" <<'EOF'
import sys
folder, old, new = sys.argv[1], sys.argv[2], sys.argv[3]
path = f"{folder}/ports.csv"
text = open(path).read()
if old not in text:
    sys.exit(f"pattern {old!r} not in ports.csv")
open(path, "w").write(text.replace(old, new, 1))
EOF
  flow/pins/gen_pins.py --inputs "$folder" --top rtl/top/olt_top.sv \
    --lpf "$folder/olt_top.lpf" --doc "$folder/pin_plan.rst" > "$folder/run.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && [ ! -e "$folder/olt_top.lpf" ] && grep -q "ERROR" "$folder/run.log"; then
    record 0 "generator refuses $label: $(grep -o 'ERROR.*' "$folder/run.log" | head -1)"
  else
    record 1 "generator accepted $label (exit $status)"
  fi
}
refuse ball_not_bonded "rx_fclk_l,1,in,6,lvds_clock_in,Left receive link,rx_eclk_l,,," \
  "rx_fclk_l,1,in,6,lvds_clock_in,Left receive link,rx_eclk_l,,,ZZ99"
refuse ball_wrong_bank "ref_clk,1,in,0,pll_ref_in,Reference clock and reset,ref_clk,,," \
  "ref_clk,1,in,0,pll_ref_in,Reference clock and reset,ref_clk,,,A19"
refuse clock_not_pclk "qspi_sck,1,in,0,pclk_in,QSPI host,qspi_sck,,," \
  "qspi_sck,1,in,0,pclk_in,QSPI host,qspi_sck,,,A2"
refuse port_not_on_top "alarm_ecc,1,out" "alarm_ecc_pin,1,out"
refuse bank_too_small "tx_lane_0,4,out,7" "tx_lane_0,4,out,2"

# Run one testbench build; every PASS and FAIL line counts, and a run that
# does not reach its summary line is one more failure
count_run() {
  local name=$1
  local log=$2
  local status=$3
  local run_passed run_failed
  run_passed=$(grep -c "^PASS:" "$log")
  run_failed=$(grep -c "^FAIL:" "$log")
  passed=$((passed + run_passed))
  failed=$((failed + run_failed))
  grep "^FAIL:" "$log" | sed "s/^/top: $name /"
  if [ "$status" -ne 0 ] || ! grep -q "passed, [0-9]* failed" "$log"; then
    [ "$status" -eq 124 ] && echo "top: $name timed out"
    record 1 "$name did not finish (exit $status)"
  else
    echo "top: $name $run_passed passed, $run_failed failed"
  fi
}

benches=(ecp5_models_tb clock_restart_tb olt_io_tb)
declare -A bench_sources=(
  [ecp5_models_tb]="tb/unit/top/ecp5_models_tb.sv"
  [clock_restart_tb]="rtl/common/olt_pkg.sv rtl/common/sync_bit.sv rtl/top/clock_restart.sv tb/unit/top/clock_restart_tb.sv"
  [olt_io_tb]="${sources[*]} tb/unit/top/olt_io_tb.sv"
)

# Four-state runs in Icarus
for bench in "${benches[@]}"; do
  echo "top: Icarus $bench"
  read -r -a files <<< "${bench_sources[$bench]}"
  if iverilog -g2012 -s "$bench" -y sim/ecp5 -Y .v -o "$out/$bench.vvp" "${files[@]}" \
       > "$out/icarus_build_$bench.log" 2>&1; then
    timeout 600 vvp -n "$out/$bench.vvp" > "$out/icarus_$bench.log" 2>&1
    count_run "icarus $bench" "$out/icarus_$bench.log" $?
  else
    grep -v "sorry: Case unique" "$out/icarus_build_$bench.log" | head -10
    record 1 "Icarus build of $bench"
  fi
done

# Two-state runs in Verilator with timing
for bench in "${benches[@]}"; do
  echo "top: Verilator $bench"
  read -r -a files <<< "${bench_sources[$bench]}"
  if timeout 1200 verilator --binary --timing --timescale 1ns/1ps -j 8 -y sim/ecp5 +libext+.v \
       --top-module "$bench" -Mdir "$out/verilator_$bench" -o "$bench" \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       "${files[@]}" > "$out/verilator_build_$bench.log" 2>&1; then
    timeout 600 "$out/verilator_$bench/$bench" > "$out/verilator_$bench.log" 2>&1
    count_run "verilator $bench" "$out/verilator_$bench.log" $?
  else
    grep -E "%(Error|Warning)" "$out/verilator_build_$bench.log" | head -10
    record 1 "Verilator build of $bench"
  fi
done

# Build and run the DELAYG bench with one setting, in one simulator and with
# the models of one folder. An accepted setting must pass every check, and a
# refused one must stop with its message before the summary.
delayg_case() {
  local simulator=$1 models=$2 label=$3 parameter=$4 value=$5 message=$6
  local folder="$out/delayg_${simulator}_$label" status options=()
  rm -rf "$folder"
  mkdir -p "$folder"
  if [ "$simulator" = icarus ]; then
    [ -n "$parameter" ] && options=("-Pdelayg_tb.$parameter=$value")
    iverilog -g2012 -s delayg_tb "${options[@]}" -y "$models" -Y .v -o "$folder/delayg.vvp" \
      tb/unit/top/delayg_tb.sv > "$folder/build.log" 2>&1 || return 2
    timeout 60 vvp -n "$folder/delayg.vvp" > "$folder/run.log" 2>&1
    status=$?
  else
    [ -n "$parameter" ] && options=("-G$parameter=$value")
    timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 4 -y "$models" +libext+.v \
      --top-module delayg_tb "${options[@]}" -Mdir "$folder/obj" -o delayg_tb \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      tb/unit/top/delayg_tb.sv > "$folder/build.log" 2>&1 || return 2
    timeout 60 "$folder/obj/delayg_tb" > "$folder/run.log" 2>&1
    status=$?
  fi
  if [ -z "$message" ]; then
    [ "$status" -eq 0 ] && grep -q "^delayg_tb: [1-9][0-9]* passed, 0 failed" "$folder/run.log"
  else
    [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -qF "$message" "$folder/run.log" \
      && ! grep -q "^delayg_tb:" "$folder/run.log"
  fi
}

# Settings of the DELAYG model: the one the RTL uses, and two it must refuse
value_message='DEL_VALUE must be "DELAY0"'
mode_message='only DEL_MODE "ECLK_CENTERED" is modelled'
for simulator in icarus verilator; do
  echo "top: $simulator DELAYG settings"
  delayg_case "$simulator" sim/ecp5 accepted "" "" ""
  record $? "$simulator DELAYG passes ECLK_CENTERED with DEL_VALUE \"DELAY0\""
  delayg_case "$simulator" sim/ecp5 numeric_value DEL_VALUE 0 "$value_message"
  record $? "$simulator DELAYG stops on a numeric DEL_VALUE of 0"
  delayg_case "$simulator" sim/ecp5 other_mode DEL_MODE '"ECLK_ALIGNED"' "$mode_message"
  record $? "$simulator DELAYG stops on DEL_MODE ECLK_ALIGNED"
done

# The refusal checks must notice a DELAYG model that accepts every setting
mutant="$out/mutant_delayg"
rm -rf "$mutant"
mkdir -p "$mutant"
sed '/Refuse settings/,/^  end$/d' sim/ecp5/DELAYG.v > "$mutant/DELAYG.v"
if grep -q '\$fatal' "$mutant/DELAYG.v"; then
  record 1 "DELAYG without its refusals could not be made"
else
  delayg_case icarus "$mutant" mutant_value DEL_VALUE 0 "$value_message"
  value_status=$?
  delayg_case icarus "$mutant" mutant_mode DEL_MODE '"ECLK_ALIGNED"' "$mode_message"
  mode_status=$?
  if [ "$value_status" -eq 1 ] && [ "$mode_status" -eq 1 ]; then
    record 0 "refusal checks catch a DELAYG that accepts every setting"
  else
    record 1 "refusal checks missed a DELAYG that accepts every setting (value $value_status, mode $mode_status)"
  fi
fi

# The model checks must notice a gearing model with its bit order reversed
mutant="$out/mutant"
rm -rf "$mutant"
mkdir -p "$mutant"
sed 's/assign {Q3, Q2, Q1, Q0} = held;/assign {Q0, Q1, Q2, Q3} = held;/' sim/ecp5/IDDRX2F.v > "$mutant/IDDRX2F.v"
if cmp -s sim/ecp5/IDDRX2F.v "$mutant/IDDRX2F.v"; then
  record 1 "reversed IDDRX2F could not be made"
elif iverilog -g2012 -s ecp5_models_tb -y "$mutant" -y sim/ecp5 -Y .v -o "$mutant/models.vvp" \
       tb/unit/top/ecp5_models_tb.sv > "$mutant/build.log" 2>&1; then
  timeout 600 vvp -n "$mutant/models.vvp" > "$mutant/run.log" 2>&1
  if grep -q "^FAIL: Q3..Q0" "$mutant/run.log"; then
    record 0 "model checks catch a reversed IDDRX2F"
  else
    record 1 "model checks missed a reversed IDDRX2F"
  fi
else
  record 1 "Icarus build with the reversed IDDRX2F"
fi

finish
