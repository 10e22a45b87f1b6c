# Receive aligner timing

On the release routes of affe207, seven of the eight worst `rx_clk_l` and
`rx_clk_r` paths of the four seeds ran from the assembled block's header bits,
or the held lane words behind them, through the hunt's decision into the
`slip` or `settle` registers of `link_rx`, six to eight LUTs deep. Seed 4 met
`rx_clk_r` by 0.04 ns on port 2:

```
clk-to-q   0.40   0.40  g_port[2].u_slice.u_link_rx.block_headers_TRELLIS_FF_Q_5.Q
logic      0.18   2.66  g_port[2].u_slice.u_link_rx.sum_equal_TRELLIS_FF_Q_DI_LUT4_Z.F
logic      0.18   3.40  g_port[2].u_slice.u_link_rx.judge_sum_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F
logic      0.18   4.73  g_port[2].u_slice.u_link_rx.check_bad_LUT4_C_Z_LUT4_D.F
logic      0.18   6.51  g_port[2].u_slice.u_link_rx.slip_TRELLIS_FF_Q_DI_LUT4_Z_2.F
setup      0.00   6.62  g_port[2].u_slice.u_link_rx.slip_TRELLIS_FF_Q_3.DI
```

The compare of the eight header bits against the two uniform patterns was made
after the block register and shared with the CRC stage, and the hunt then
decoded the settle count and both judge stages before it could decide a slip.
Commit dcfb426 moves both decodes a cycle earlier. The header-uniform flag is
formed from the lane words as they enter the block register and is registered
with the block, and `hunt_quiet` holds "settle count zero and no block under
judgement" for the next cycle. The reject decision then starts from registered
flags. An assertion in the link testbench checks `hunt_quiet` against its
definition in every cycle, and it fails on a copy that leaves out the judge
stage term. Each lane's part of the block register now keeps the lane's last
word, so the separate held words are gone.

The first top-level run of dcfb426 (`TB_JOBS=4 tb/top/run.sh`) failed all 22
scenarios at 1.8 ns on that assertion, because the testbench clocks `rx_clk`
before the receive reset reaches the unit:

```
[1.8 ns] %Error: link_rx.sv:396: Assertion failed in tb_top.dut.g_port[0].u_slice.u_link_rx: link_rx: hunt_quiet out of step with settle 0
```

`hunt_quiet` is decoded from the other hunt registers in every cycle, so an
unreset start is put right a cycle later. Commit cd44126 checks it only after
the unit's first reset. The synthesized unit of cd44126 is the same, cell for
cell, as that of dcfb426, so the figures below hold for both.

Lock behaviour is unchanged, so the figures in *Specification*, Alignment and
lock still hold. `tb/unit/link/run.sh` passed 61 of 61 checks on dcfb426 and
on cd44126, and the 681 `link_rx` case logs, with their event counts and lock
times, are the same line for line as those of the release RTL (worst lock 250, 257 and 259
blocks in idle, full and mixed traffic against the 500-block limit). The
top-level CI set passed on cd44126 with 22 scenarios and no known miss, with
relock after link loss at 13.67 us in `errors` and 13.83 us in `clockstop`, as
on the release.

## Out of context

`OOC_SEED=n flow/ooc/run_ooc.sh link_rx rx_clk 200 <the seven rtl/common files
of make ooc> rtl/link/link_rx.sv`, seeds 1 to 3, on f28cbc9 (the release RTL of
`link_rx`) and on dcfb426. The runs on cd44126 gave the same figures.

| Figure | f28cbc9 | dcfb426 |
|---|---|---|
| Seed 1 | 203.13 MHz | 220.46 MHz |
| Seed 2 | 209.25 MHz | 220.99 MHz |
| Seed 3 | 224.42 MHz | 232.23 MHz |
| LUT4 | 469 | 543 |
| TRELLIS_FF | 514 | 516 |
| LUT levels into `slip`, `settle`, `state` (`flow/ooc/lut_depth.py`) | 5, 5, 5 | 4, 4, 4 |

Every run meets 200 MHz. After the change the worst paths are the deskew
(`slip` to the `waiting` reset, 4.54 ns on seed 1), the hunt's step counter
(`check_bad` to the `base_slips` reset, 4.53 ns on seed 2) and the gearbox
(`fill` to `word`, 4.31 ns on seed 3). The unit alone maps to 74 more LUT4 than
before, but the whole design maps to 58,113 LUT4 against 58,176 on the release,
so the difference is ABC's mapping of the unit alone.

## Full device

`make pnr-seeds SEEDS="1 2 3 4" PNR_SEEDS_OUT=build/pnr_dcfb426` on dcfb426,
with the release flow and floorplan and no allow-fail option. Synthesis took
560 s and the stage 66 minutes on a shared machine.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `alloc_clk` | 75 | 78.36 | 75.20 | 77.66 | 72.68 |
| `rx_clk_l` | 150 | 180.21 | 185.08 | 176.90 | 183.76 |
| `rx_clk_r` | 150 | 191.17 | 194.82 | 186.81 | 188.50 |
| `tx_clk_l` | 150 | 191.20 | 190.80 | 190.04 | 186.19 |
| `tx_clk_r` | 150 | 189.39 | 189.25 | 191.90 | 195.31 |
| `ctrl_clk` | 50 | 134.50 | 137.14 | 144.38 | 131.58 |
| `qspi_sck` | 25 | 157.04 | 148.88 | 144.97 | 152.32 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings (24 listed) | | 0 failures | 0 failures | 0 failures | 0 failures |
| result | | every check met | every check met | every check met | `alloc_clk` missed by 0.43 ns |

The receive clocks against the release routes of affe207:

| Seed | `rx_clk_l` affe207 | `rx_clk_l` dcfb426 | `rx_clk_r` affe207 | `rx_clk_r` dcfb426 |
|---|---|---|---|---|
| 1 | 174.06 | 180.21 | 168.80 | 191.17 |
| 2 | 164.26 | 185.08 | 165.40 | 194.82 |
| 3 | 166.20 | 176.90 | 173.55 | 186.81 |
| 4 | 158.40 | 183.76 | 150.99 | 188.50 |

The smallest receive margin grows from 0.04 ns to 1.01 ns (seed 3, `rx_clk_l`).
No worst receive path of any seed passes through the hunt now. They end in the
loss-entry registers (`deliver_lossy`, `deliver_start`, `loss_count`, with the
descriptor FIFO's full flag behind them on seeds 2 and 3 of `rx_clk_l`), in the
gearbox's `word` registers, in the deskew's `waiting` reset and in `drop_lock`,
three to six LUTs deep:

| Seed | `rx_clk_l` worst path | ns | `rx_clk_r` worst path | ns |
|---|---|---|---|---|
| 1 | port 0 `loss_count` to `deliver_lossy` | 5.55 | port 3 `state` to `drop_lock` | 5.23 |
| 2 | port 0 FIFO reset request to `loss_count` | 5.40 | port 2 `fill` to `word` | 5.13 |
| 3 | port 1 FIFO acknowledge to `deliver_start` | 5.65 | port 3 `fill` to `word` | 5.35 |
| 4 | port 0 `slip` to the `waiting` reset | 5.44 | port 3 `fill` to `word` | 5.30 |

Worst `alloc_clk` path of each slice in ns, against 13.33 ns, from
`flow/timing_summary.py`:

| Seed | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| 1 | 12.76 | 11.84 | 12.69 | 12.34 |
| 2 | 12.90 | 13.18 | 13.30 | 11.86 |
| 3 | 12.33 | 12.88 | 12.78 | 12.81 |
| 4 | 13.76 | 11.91 | 12.95 | 13.45 |

The change leaves the allocator's logic alone, yet seed 4 now misses
`alloc_clk` on the store's port B address of ports 0 and 3 (13.76 and 13.45 ns)
where the release missed it on seed 2. These are the store-side paths of the
known `alloc_clk` issue, moved by a different placement. The committed seed and
two others meet every clock, so the stage passes. Utilization is 74,341
TRELLIS_COMB (88.9 %) and 30,165 flip-flops, against 74,400 and 30,157 on the
release. The gearing check found its shortest transfer 0.48 ns beyond the clock
skew (seed 3). No placement picture is kept, because the floorplan and the
slices' placement look as in `pnr_affe207_seed1_placement.png`.

## Not checked

The hunt's registers are no longer on any reported worst path, but nextpnr
reports one path per clock, so their own routed slack is not shown. The routes
were not repeated on more seeds, and line coverage was not run again. The
coverage reason for `if (check_bad) begin` in `link_rx` names a line that the
change folded into the `restart` assignment, so the next coverage run will list
it as matching no missed block.
