#!/bin/bash
# Control block unit tests
set -uo pipefail
cd "$(dirname "$0")/../../.."
out=build/ctrl/unit
mkdir -p "$out"
passed=0
failed=0

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ctrl: ok   $2"
  else
    failed=$((failed + 1))
    echo "ctrl: FAIL $2"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

for tool in verilator iverilog vvp yosys timeout; do
  if ! command -v "$tool" > /dev/null; then
    record 1 "$tool is not installed"
    finish
  fi
done

units=(qspi_target error_log slice_regs ctrl_block)
sources=(rtl/common/olt_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv
         rtl/ctrl/qspi_target.sv rtl/ctrl/error_log.sv rtl/ctrl/slice_regs.sv
         rtl/ctrl/ctrl_block.sv)
bench=(tb/unit/ctrl/stats_stub.sv tb/unit/ctrl/tb_ctrl.sv)
tests=(power_on_read power_on_write power_on_slice_write write_phase_sweep
       read_latency write_read_spacing not_ready busy_drop bad_opcode_abort ctrl_reset_sweep
       ctrl_reset_command alloc_reset_sweep errlog_events alarms slice_map
       probe_first_cycle probe_stats_restart probe_event_reset rx_reset_counters
       known_outputs)

# Lint and parse each unit with the files below it
declare -A below=(
  [qspi_target]=""
  [error_log]=""
  [slice_regs]="rtl/common/sync_bit.sv"
  [ctrl_block]="rtl/common/sync_bit.sv rtl/ctrl/qspi_target.sv rtl/ctrl/error_log.sv"
)
for unit in "${units[@]}"; do
  verilator --lint-only -Wall -Irtl/common -Irtl/ctrl rtl/common/olt_lint.vlt \
    rtl/common/olt_pkg.sv "rtl/ctrl/$unit.sv" > "$out/lint_$unit.log" 2>&1
  record $? "verilator lint of $unit"
  yosys -q -p "read_slang -D SYNTHESIS rtl/common/olt_pkg.sv ${below[$unit]} rtl/ctrl/$unit.sv; \
    hierarchy -check -top $unit" > "$out/parse_$unit.log" 2>&1
  record $? "yosys parse of $unit"
done

# Run every test in one simulator; a test passes only on its own PASS line
run_tests() {
  local simulator=$1
  shift
  for test in "${tests[@]}"; do
    local log="$out/${simulator}_$test.log"
    echo "ctrl: $simulator $test"
    timeout 600 "$@" "+test=$test" > "$log" 2>&1
    local status=$?
    if [ "$status" -eq 0 ] && grep -q "^RESULT $test PASS" "$log"; then
      record 0 "$simulator $test ($(grep -o '[0-9]* checks' "$log"))"
    else
      grep -E "FAIL|time-out" "$log" | head -5
      [ "$status" -eq 124 ] && echo "ctrl: $simulator $test timed out"
      record 1 "$simulator $test"
    fi
  done
}

# Two-state run in Verilator
echo "ctrl: building the Verilator testbench"
if verilator --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module tb_ctrl -Mdir "$out/verilator" \
     -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
     "${sources[@]}" "${bench[@]}" > "$out/verilator_build.log" 2>&1; then
  run_tests verilator "$out/verilator/Vtb_ctrl"
else
  tail -20 "$out/verilator_build.log"
  record 1 "Verilator build"
fi

# Four-state run in Icarus, which also catches unknown values after reset
echo "ctrl: building the Icarus testbench"
if iverilog -g2012 -s tb_ctrl -o "$out/tb_ctrl.vvp" "${sources[@]}" "${bench[@]}" \
     > "$out/icarus_build.log" 2>&1; then
  run_tests icarus vvp -n "$out/tb_ctrl.vvp"
else
  grep -v "sorry: constant selects" "$out/icarus_build.log" | head -20
  record 1 "Icarus build"
fi

finish
