# Store-side margin of the grant loop

The release routes kept little `alloc_clk` margin on the store's side of each
slice's grant loop. Seed 1 met 75 MHz by 0.04 ns on the path from the free
list's `oldest` pointer through the recycle read and the read target into the
descriptor RAM's port B address, and seed 2 missed by 0.18 ns on the quanta
correction after the descriptor RAM into a chase return entry
(`pnr_release.md`). Two changes remove both paths:

* The chase registers the returned quanta raw with their short code and
  corrects them in the next cycle, as the descriptor lands in its context
  (1cf7a6a, checked by 0e95003). The RAM output now only reaches a register.
* The free list forms its port B address and its claim on port B a cycle ahead
  from its next state (881ad88), so the store picks the port B address from
  registers and the chase's request.

The whole design of commit 0e95003 was synthesized (564 s) and placed and
routed on the LFE5U-85F-8BG756 on seeds 1 to 4 side by side with

```
make pnr-seeds SEEDS="1 2 3 4" PNR_SEEDS_OUT=build/pnr_storemargin
```

on the release flow (`--placer static`, the quadrant floorplan, no allow-fail
option). The routes took 53 to 56 minutes, and 72 minutes for seed 3, on a
machine shared with other builds. Every route was checked by
`flow/timing_summary.py`, `flow/cdc_check.py` and `flow/pins/check_clocks.py`,
after the hold demonstration had reported its planted violation.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `alloc_clk` | 75 | 78.24 | 80.52 | 81.48 | 75.45 |
| `rx_clk_l` | 150 | 166.86 | 182.38 | 184.67 | 176.55 |
| `rx_clk_r` | 150 | 153.87 | 176.83 | 164.04 | 176.68 |
| `tx_clk_l` | 150 | 191.28 | 187.06 | 182.88 | 195.85 |
| `tx_clk_r` | 150 | 166.56 | 172.18 | 152.84 | 177.56 |
| `ctrl_clk` | 50 | 148.70 | 142.05 | 134.97 | 139.66 |
| `qspi_sck` | 25 | 159.97 | 162.65 | 154.08 | 149.01 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings (24 listed) | | 0 failures | 0 failures | 0 failures | 0 failures |

Worst `alloc_clk` path of each slice in ns, against 13.33 ns, with the release
figures for comparison:

| Seed | RTL | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|---|
| 1 | release | 11.92 | 11.82 | 13.29 | 11.88 |
| 1 | 0e95003 | 12.23 | 11.96 | 12.78 | 12.38 |
| 2 | release | 13.51 | 12.13 | 12.46 | 12.01 |
| 2 | 0e95003 | 12.22 | 11.77 | 12.31 | 12.42 |
| 3 | release | 12.15 | 12.70 | 12.70 | 12.27 |
| 3 | 0e95003 | 12.16 | 12.26 | 12.27 | 12.25 |
| 4 | release | 13.11 | 11.68 | 12.90 | 12.38 |
| 4 | 0e95003 | 13.25 | 11.66 | 13.01 | 12.82 |

Utilization is the same on every seed: 73,989 TRELLIS_COMB (88.5 %), 30,385
flip-flops, 196 of 208 DP16KD and 4 MULT18X18D, against 74,400 and 30,157 on
the release.

## Worst paths

Every seed meets every clock with no hold violation and every crossing
bounded, so `make pnr-seeds` passes with the committed seed and all three
others. The release met on three seeds, with 0.04 ns on the committed one.
Seed 4 is the exception to the gain: it reaches 75.45 MHz against 76.29 on the
release.

Neither release path is the worst of any slice now. The quanta into a chase
return entry no longer appear. The port B address is the worst path of three
slice figures (port 3 on seeds 1 and 4, port 2 on seed 2), reached from the
link column's raw output through the follow multiplexer, 12.3 to 12.8 ns with
the RAM's setup bound. Eleven of the sixteen figures end in the free list's
new register stage, `port_b_node`, where this cycle's frees and spills pass
the level's adders and the forced-spill compare. On seed 4 it keeps only
0.08 ns:

```
clk-to-q   0.40   0.40  g_port[0].u_slice.u_store.rd_valid_TRELLIS_FF_Q.Q
routing    2.15   2.55  g_port[0].u_slice.rd_valid (37,16) -> (6,6)
logic      0.18   3.41  g_port[0].u_slice.u_store.port_b_idle_LUT4_C_Z_LUT4_Z_1.F
routing    2.89   6.30  g_port[0].u_slice.u_store.fetch_en_LUT4_Z_B[3] (6,6) -> (52,21)
logic      0.18   6.48  g_port[0].u_slice.u_store.push_b_en_LUT4_Z.F
logic      0.29  10.51  g_port[0].u_slice.u_store.u_free_list.level_pop_CCU2C_S1$CCU2_COMB1.F
logic      0.18  12.18  g_port[0].u_slice.u_store.u_free_list.force_next_LUT4_Z.F
setup      0.00  13.25  g_port[0].u_slice.u_store.u_free_list.port_b_node_TRELLIS_FF_Q_2.DI
```

The chase's read request reaches the free list's spill choice, and the spill
count then passes two carry chains (`level_kept`, `level_pop`) before the
compare with the forced-spill level picks the next port B address. Seed 2's
worst path is the same stage behind the slice's uncorrectable flag, enqueue's
kill and the DRAIN free (12.42 ns). The step after these routes, recorded in
`ooc.md` (The store side of the grant loop), takes the level compare out of
this register's input.

## Result and what was not run

Taking the quanta correction out of the RAM's cycle and forming the free list's
port B choices from registers moved the worst `alloc_clk` path of every seed
off both release paths, and the four seeds now reach 75.45 to 81.48 MHz
against 74.03 to 78.76 MHz. The new register stage took their place as the
most common worst path, with 0.08 ns left on seed 4. Commit 2136462 takes the
level's adders and the forced-spill compare out of that register's input, and
09e9e1b registers the list-length compare in front of the spill target. Both
were timed out of context only (`ooc.md`, The store side of the grant loop):
the full device was not routed again with them, so their effect on the four
seeds is not measured.

A single backlogged LLID is now granted 41.62 M/s in the grant unit test
`backlog1` (48.1 M/s before), 16 backlogged LLIDs 51.77 M/s and 64 LLIDs
43.91 M/s, because a returned descriptor can be taken a cycle later. The
specification (Chase) derives the single-LLID figure.

## Tests

| RTL | Lint | enq | grant | scrub | replay | Top-level CI set |
|---|---|---|---|---|---|---|
| 1cf7a6a | clean | not run | 15 of 15 | not run | not run | not run |
| 881ad88 | clean | 15 of 15 | 15 of 15 | 18 of 18 | 85 of 85 | 21 of 22, `ecc` failed |
| 0e95003 | clean | not run | 15 of 15 | not run | not run | not run |
| 2136462 | clean | 15 of 15 | 15 of 15 | 18 of 18 | 85 of 85 | not run |
| 09e9e1b | clean | 15 of 15 | 15 of 15 | 18 of 18 | 85 of 85 | 21 passed, `ecc` a listed miss |

`ecc` fails on one statistics read only, port 3 LLID 524's pool-full counter
(0 read, the reference model wants 1), with no model error. A probe of the
receiver's loss entries and enqueue's drop counts, in a copy of the testbench,
showed the cause. After port 3's ECC flush the receiver lost 44 descriptors to
the full descriptor FIFO and wrote two loss entries, of 43 and of 1 (sequence
412), and enqueue dropped nothing. The reference model takes any
one-descriptor drop notice outside a relock for a pool-full drop. The
scenario is listed in `tb/top/known_misses.tsv`, because the model's notice
rules are not part of this change.

Each new simulation check was seen to fail once on a planted fault in a copy
of the RTL. With the spill candidate read at the current `oldest` pointer,
`tb_store` stops on `free_list: port B spills node 12, oldest is 16`. With the
landing descriptor counted in the lookup, the grant unit test `backlog1` stops
at 13.82 us on `chase: lookup offers descriptor 0 of context 0 before it
lands`, before the serial reference or any other check.

`make ci` was not run: its stages start side by side on more cores than this
run could use. Its lint, unit suites named above and top-level CI set were run
alone, and synthesis was run by `make pnr-seeds`. The link, pack, ctrl, common,
top and reference-model unit suites, the planted faults, the Murphi models,
coverage, the netlist runs and full-length rates were not run. The
grant-pipeline model already has two stages between a read's issue and its
return entry, so the landing cycle adds nothing it does not model, and it was
not changed.
