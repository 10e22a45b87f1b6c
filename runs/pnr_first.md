# First full-size place and route

The whole design was placed and routed at full size, four ports on the real top
level with every pin, on seed 1 with `--placer static`. The netlist came from the
working tree just before commit 338e90a (all units present, the grant pipeline
with two chase contexts, `pool_empty` not yet connected between store and
enqueue). Three placements were tried side by side. Each took about 22 minutes.

| Run | Floorplan | Result |
|---|---|---|
| A | none | routed, 5 clocks missed |
| B | exact quadrants, static placer | stuck in strict legalisation for 15 minutes, stopped |
| C | exact quadrants, heap placer | no legal placement for a port 1 LUT after 10,001 attempts |
| D | quadrants overlapping by a tenth each way, static placer | routed, 5 clocks missed |

Exact quadrant regions left the legaliser no room around the EBR rows at 69 %
LUT use, so the regions now overlap by a tenth of the device in each direction
(`flow/floorplan.py`). Each slice still lands in its own quadrant, with the
control block at the centre (`pnr_first_placement.png`, run D: port 0 red, 1
green, 2 blue, 3 yellow, control purple).

## Clocks

| Clock | Target MHz | Run A MHz | Run D MHz |
|---|---|---|---|
| `alloc_clk` | 75 | 63.9 | 64.7 |
| `rx_clk_l` | 150 | 109.0 | 120.3 |
| `rx_clk_r` | 150 | 115.5 | 128.9 |
| `tx_clk_l` | 150 | 114.6 | 124.0 |
| `tx_clk_r` | 150 | 109.3 | 127.3 |
| `ctrl_clk` | 50 | 141.1 | 145.6 |
| `qspi_sck` | 25 | 155.8 | 162.2 |

Utilization (run D): 58,083 TRELLIS_COMB of 83,640 (69 %), 23,919 flip-flops,
745 LUT-RAM, 164 of 208 DP16KD, 4 MULT18X18D, 2 EHXPLLL, 4 ECLKSYNCB, 4
CLKDIVF, 34 IOLOGIC. Both PLLs reached their side's ECLKSYNCB and both forwarded
receive clocks reached theirs (`flow/pins/check_clocks.py`).

## Causes and fixes

`alloc_clk`, run A, 15.6 ns: the store's link-column EBR (4.26 ns clock to out,
no output register), 2.2 ns of routing to port 1's logic on the other side of
the die, six LUTs of chase arbitration, the read-address mux and 2.8 ns back to
the EBR. The chase's arbitration is being taken off the link-to-address path.

`alloc_clk`, run D, 15.5 ns: with the floorplan the store path shortened and the
next path appeared, from the descriptor FIFO's EBR output through enqueue's drop
decision into the FIFO's read pointer and empty flag.

```
clk-to-q   4.26   4.26 g_port[2].u_slice.u_desc_fifo.memory.0.0
logic      0.18   9.30 g_port[2].u_slice.u_enqueue.drop_desc_LUT4_Z
logic      0.35  11.85 g_port[2].u_slice.u_desc_fifo.rd_bin_next_CCU2C_S1_3$CCU2_COMB0
setup      0.00  15.45 g_port[2].u_slice.u_desc_fifo.rd_empty_reg_TRELLIS_FF_Q
```

`rx_clk`, 9.2 ns: link receive's push decision depended on the FIFO's full flag,
and the FIFO computed its next level and full flag from that push through two
carry chains. `tx_clk`, 9.2 ns: the same pattern on the record FIFO's read side.
Both FIFO sides and link receive's output are being registered.

The crossing check (`flow/cdc_check.py`) found logic in front of two kinds of
synchronizer: the lock state (link receive's `locked` was decoded from its
state) and the link-down alarm (decoded in the slice). The alarm is now a flop,
and the lock state is being registered in link receive. It also attributed the
36-bit FIFO RAMs' data pins to the wrong clock, which made most of its 3,075
reported failures; `flow/post_route.py` now reads the RAM's width mode.
