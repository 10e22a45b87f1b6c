# Full-size place and route with every unit

The whole design was placed and routed on the LFE5U-85F-8BG756 from commit
94b670e, the first RTL with the ECC scrub, the local flush on transmit reset and
uncorrectable words, parked nodes, per-LLID statistics by cause and the
block-level lane aligner. The run was `make pnr-seeds SEEDS="1 2 3"`: synthesis,
then three nextpnr processes side by side with `--placer static`, the quadrant
floorplan and no allow-fail option. Synthesis took about 11 minutes and each
route 34 to 37 minutes on a shared machine. Seed 4 was not run.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `alloc_clk` | 75 | 65.57 | 64.21 | 69.88 |
| `rx_clk_l` | 150 | 185.01 | 176.15 | 183.32 |
| `rx_clk_r` | 150 | 187.02 | 168.07 | 181.19 |
| `tx_clk_l` | 150 | 194.10 | 187.55 | 164.53 |
| `tx_clk_r` | 150 | 172.50 | 180.86 | 185.91 |
| `ctrl_clk` | 50 | 150.29 | 138.95 | 144.18 |
| `qspi_sck` | 25 | 153.09 | 145.54 | 149.72 |
| hold violations | | 0 | 0 | 0 |
| crossings (22 listed) | | 0 failures | 0 failures | 0 failures |
| nextpnr exit | | 1 (timing) | 1 (timing) | 1 (timing) |

Every clock but `alloc_clk` is met on all three seeds, and `alloc_clk` is missed
on all three by 0.6 to 2.3 ns. The link clocks keep their margin. The same
flow on f37dd67, before these units, met 75 MHz on seeds 1 to 3
(`runs/pnr_seeds.md`).

Worst `alloc_clk` path of each slice, in ns (`flow/timing_summary.py`):

| Seed | Port 0 | Port 1 | Port 2 | Port 3 |
|---|---|---|---|---|
| 1 | 14.90 | 15.25 | 15.05 | 14.64 |
| 2 | 15.61 | 15.57 | 13.98 | 13.92 |
| 3 | 14.31 | 13.42 | 13.76 | 13.73 |

On seed 2 the summary also failed its own cross-check, because the worst path
rebuilt from the detailed report (15.61 ns) differs from nextpnr's (15.57 ns)
by more than its 0.02 ns tolerance.

Utilization, seed 1: 72,565 TRELLIS_COMB of 83,640 (86.8 %), 29,713
flip-flops, 749 LUT-RAM, 196 of 208 DP16KD, 4 MULT18X18D, 2 EHXPLLL, 4
ECLKSYNCB, 4 CLKDIVF, 50 I/O. The placement of seed 1 is in
`pnr_94b670e_seed1_placement.png` (port 0 red, 1 green, 2 blue, 3 yellow,
control purple).

## Worst paths

Three kinds of path set the limit, and all three are new with these units.

The free list's recycle pointer. On seed 1 the worst path starts at the record
FIFO's partner-reset mask flip-flop, which synthesis merged across the four
slices because each copy is driven by the allocator reset alone. It crosses the
device in 3.0 ns of routing and runs through the transmit-reset flush request and
the pool reset into `newest` of another slice's free list. Free-list pointer
registers (`newest`, `level`, `second`) end the worst path of 7 of the 12
slice routes.

```
clk-to-q   0.395  g_port[3].u_slice.u_record_fifo.wr_settle_TRELLIS_FF_DI
routing    3.033  g_port[3].u_slice.u_record_fifo.wr_settle_TRELLIS_FF_DI
...
setup      0.000  g_port[1].u_slice.u_store.u_free_list.newest_TRELLIS_FF_Q_2
total     15.25 ns in 27 steps
```

The link column's write data. On seed 3 the path starts at the grant
pipeline's registered ECC report, runs through the slice's uncorrectable flag
into enqueue's kill of the arrivals in flight, the store's link write enable,
the port A source choice among the link write, the free-list spill and the scrub
write-back, and the link encoder into the RAM's data input (14.31 ns).

The chase's credit and ready logic, on seed 2 port 2 (13.98 ns).

## What follows

The first two paths carry an uncorrectable or transmit-reset flush request
into the store's write path in the same cycle. Registering the request and the
partner-reset mask per slice (no merge) removes both, at the cost of one more
cycle before an uncorrectable word stops the arrivals in flight, which the kill
window must then cover. The recycle pointer's next value can be formed for both
pop outcomes ahead of the late allocation, as the buffer's entries already are.
None of this was run here.
