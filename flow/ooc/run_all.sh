#!/bin/bash
# Out-of-context timing of every unit at a third above its clock
set -uo pipefail
cd "$(dirname "$0")/../.."
common=(rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/sdp_ram.sv
        rtl/common/tdp_ram.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv)
alloc=(rtl/alloc/*.sv)
ctrl=(rtl/ctrl/*.sv)
tops=(link_rx link_tx grant_pipe enqueue desc_store record_merge llid_stats packer
      qspi_target ctrl_block slice_regs)

run() {
  local top=$1 clock=$2 target=$3
  shift 3
  rm -f "build/ooc/$top/fmax.txt"
  flow/ooc/run_ooc.sh "$top" "$clock" "$target" "$@" > "build/ooc/$top.out" 2>&1
  cat "build/ooc/$top/fmax.txt" 2>/dev/null || echo "$top: no figure, see build/ooc/$top.out"
}

# Run the units four at a time
mkdir -p build/ooc
run link_rx rx_clk 200 "${common[@]}" rtl/link/link_rx.sv &
run link_tx tx_clk 200 "${common[@]}" rtl/link/link_tx.sv &
run grant_pipe clk 100 "${common[@]}" "${alloc[@]}" &
run enqueue clk 100 "${common[@]}" "${alloc[@]}" &
wait
run desc_store clk 100 "${common[@]}" "${alloc[@]}" &
run record_merge clk 100 "${common[@]}" "${alloc[@]}" &
run llid_stats clk 100 "${common[@]}" "${alloc[@]}" &
run packer clk 100 "${common[@]}" "${alloc[@]}" &
wait
run qspi_target qspi_sck 33 "${common[@]}" "${ctrl[@]}" &
run ctrl_block ctrl_clk 67 "${common[@]}" "${ctrl[@]}" &
run slice_regs clk 100 "${common[@]}" "${ctrl[@]}" "${alloc[@]}" &
wait

# Collect the figures
misses=0
echo "ooc: figures"
for top in "${tops[@]}"; do
  figure="build/ooc/$top/fmax.txt"
  if [ ! -f "$figure" ]; then
    echo "$top: no figure"
    misses=$((misses + 1))
  else
    cat "$figure"
    awk '{ exit !($7 < $4) }' "$figure" && misses=$((misses + 1))
  fi
done
echo "ooc: $misses unit(s) below target or without a figure"
[ "$misses" -eq 0 ]
