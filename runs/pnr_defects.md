# Place and route with the release 1.0 defects fixed

Commit da2376e holds the release 1.0 RTL with four changes: the receive
aligner's hunt decided from registered flags (`rx_align.md`), the notice rule
that drops every FIFO entry read during a flush (`notices.md`), the time base
that restores the forwarded-clock cycles hidden by a receive restart
(`timebase.md`), and the store side of the grant loop with returned quanta
corrected as they land and the free list's port B address formed a cycle ahead
(`pnr_store_margin.md`). It has no shaping logic. The whole design was
synthesized and placed and routed on four seeds side by side from a clean clone
with

```
make pnr-seeds SEEDS="1 2 3 4"
```

on the release flow (`--placer static`, the quadrant floorplan, no allow-fail
option). Synthesis ended at 06:26 and the last route at 07:14, on a
machine shared with other builds. Every route passed `flow/timing_summary.py`,
`flow/cdc_check.py` and `flow/pins/check_clocks.py`, after the hold
demonstration had reported its planted violation.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `alloc_clk` | 75 | 82.38 | 77.78 | 80.68 | 82.96 |
| `rx_clk_l` | 150 | 166.61 | 167.62 | 168.80 | 183.65 |
| `rx_clk_r` | 150 | 191.09 | 193.24 | 196.12 | 188.82 |
| `tx_clk_l` | 150 | 188.57 | 193.91 | 187.62 | 187.55 |
| `tx_clk_r` | 150 | 157.38 | 158.58 | 172.32 | 167.98 |
| `ctrl_clk` | 50 | 128.58 | 132.07 | 134.63 | 140.00 |
| `qspi_sck` | 25 | 142.94 | 142.35 | 147.78 | 147.38 |
| hold violations | | 0 | 0 | 0 | 0 |
| crossings (26 listed) | | 0 failures | 0 failures | 0 failures | 0 failures |

Every clock is met on all four seeds. The two crossings that the time base
adds are far inside their bounds on every seed (`time_divider_phase` at most
1.109 ns and `time_restart_gate` at most 1.578 ns, against 13.333 ns).

Worst `alloc_clk` path of each slice in ns, against 13.33 ns:

| Seed | Port 0 | Port 1 | Port 2 | Port 3 | Outside the slices |
|---|---|---|---|---|---|
| 1 | 12.14 | 11.23 | 11.84 | 11.61 | 12.14 |
| 2 | 12.31 | 11.90 | 12.08 | 12.16 | 12.86 |
| 3 | 11.77 | 11.52 | 12.26 | 12.29 | 12.40 |
| 4 | 11.93 | 11.75 | 12.02 | 11.79 | 12.05 |

The store-side paths of the release are gone from every seed. Inside the slices
the worst paths now end in the shadow table's fresh map (distributed RAM write
data), the free list's fetch target and the channel distance registers. The
worst path of seeds 2 and 3 lies outside the slices, in the time base's
`advance` arithmetic of `chan_time`, which grew to 41 bits for the restore:

```
seed 2: outside the slices    12.86   77.78     0.48  u_io.g_time[1].u_chan_time.advance_TRELLIS_FF_Q_21.DI
seed 2:                      from u_io.g_time[1].u_chan_time.advance_next_LUT4_Z_16
```

Seed 1 packs 74,667 TRELLIS_COMB (89.3 %), 196 of 208 DP16KD and 4
MULT18X18D. The placement picture of seed 1 is `pnr_da2376e_seed1_placement.png`.
Not run on this commit: coverage, full-length rates, the netlist runs, the
four-state run and the bitstream pack.
