# Full-size place and route, seeds 1 to 4

The whole design was placed and routed at full size on the LFE5U-85F-8BG756,
four ports on the real top level with every pin, from the RTL of commit
a8d6e50 (unchanged through b964c74), with `make pnr SEED=n` for seeds 1 to 4 run
side by side (`flow/pnr.sh`: `--placer static`, the overlapping quadrant
floorplan, no allow-fail option). Seed 1 is the committed seed. Synthesis took
463 s and each route 28 to 31 minutes.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `alloc_clk` | 75 | 76.91 | 72.66 | 70.69 | 71.72 |
| `rx_clk_l` | 150 | 180.21 | 160.10 | 168.63 | 165.13 |
| `rx_clk_r` | 150 | 166.92 | 174.70 | 170.79 | 161.42 |
| `tx_clk_l` | 150 | 176.71 | 187.27 | 186.43 | 175.25 |
| `tx_clk_r` | 150 | 151.98 | 138.05 | 156.69 | 134.52 |
| `ctrl_clk` | 50 | 154.54 | 152.98 | 146.63 | 145.60 |
| `qspi_sck` | 25 | 162.42 | 144.74 | 158.03 | 155.98 |
| nextpnr exit | | 0 | 1 (timing) | 1 (timing) | 1 (timing) |
| run time | | 1,653 s | 1,888 s | 1,956 s | 1,951 s |

Seed 1 meets every clock. The other three miss `alloc_clk` by 0.4 to 0.9 ns,
and seeds 2 and 4 miss `tx_clk_r` by 0.6 and 0.8 ns, so the release rule (the
committed seed and one of three others) is not met on this RTL. On seeds 3
and 4 the `alloc_clk` worst path is the one of seed 2 below, from the link
column RAM to the chase's address register (14.15 and 13.94 ns). These runs predate the hold check of `runs/hold.md`. nextpnr-ecp5
0.11 prints hold violations only, and their logs were not checked for them.

Utilization, seed 1: 66,785 TRELLIS_COMB of 83,640 (79.8 %), 26,239
flip-flops (31.4 %), 745 LUT-RAM, 164 of 208 DP16KD (78.8 %), 4 MULT18X18D, 2
EHXPLLL, 4 ECLKSYNCB, 4 CLKDIVF, 50 I/O. The placement is in
`pnr_seed1_placement.png` (port 0 red, 1 green, 2 blue, 3 yellow, control
purple, EBR and multipliers darker).

## Worst paths

`alloc_clk`, seed 1, 13.00 ns of 13.33: the chase's registered link state
through six LUTs of read-address selection and five in the store's port B
arbitration, then 3.05 ns of routing to the descriptor RAM's address.

```
clk-to-q   0.40   0.40 g_port[0].u_slice.u_grant.u_chase.link_only_next[0]_TRELLIS_FF_Q
logic      0.18   9.78 g_port[0].u_slice.u_store.u_desc.rd_addr_LUT4_Z_4
routing    3.05  12.83 g_port[0].u_slice.u_store.u_desc.memory.0.4
setup      0.17  13.00 g_port[0].u_slice.u_store.u_desc.memory.0.4
```

`alloc_clk`, seed 2, 13.76 ns: the link-column RAM's 4.26 ns clock-to-out,
four LUTs of link recoding in the store and four in the chase, into the chase's
address register.

`tx_clk_r`, seed 2, 7.24 ns: link transmit's phase counter through the record
FIFO's empty, pop and address logic to the FIFO RAM's address, with three
routes of 1.0 to 1.5 ns.

Both are being shortened by taking the select terms one cycle earlier; a
later run records the result.

## Clock crossings

`flow/cdc_check.py` against `flow/crossings.tsv`, all four seeds: 1,961 arcs,
22 crossings, 0 failures. Seed 1 figures:

| Crossing | Kind | Figure | Bound |
|---|---|---|---|
| descriptor FIFO pointers | Gray skew | 0.54 and 0.74 ns | 6.67 ns |
| record FIFO pointers | Gray skew | 0.60 and 0.63 ns | 6.67 ns |
| time count | Gray skew | 0.45 ns | 6.67 ns |
| link error counters | Gray skew | 0.65 ns | 6.67 ns |
| lock state | level | 1.21 ns | 13.33 ns |
| slice register data | held | 8.92 ns | 26.67 ns |
| link reset assertion | reset | 1.57 ns | 6.67 ns |

The first version of the table, run on these routes, reported two further
crossings that were not listed: the restart sequencer's asynchronous reset
assertion into the link reset synchronizers, and the QSPI answer data captured
in the `qspi_sck` domain under cells named after the control block. Both are
listed now.

## Commit 3ad27bd, seeds 1 and 2

The read of the record FIFO and the chase's address register were then fed
from flops (commit 3ad27bd), and seeds 1 and 2 were routed again the same way.
Both meet every clock, so the committed seed and one other seed meet timing on
this RTL.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| `alloc_clk` | 75 | 77.77 | 77.36 |
| `rx_clk_l` | 150 | 184.40 | 172.89 |
| `rx_clk_r` | 150 | 161.50 | 161.89 |
| `tx_clk_l` | 150 | 165.26 | 190.37 |
| `tx_clk_r` | 150 | 150.94 | 191.79 |
| `ctrl_clk` | 50 | 159.52 | 151.29 |
| `qspi_sck` | 25 | 158.63 | 170.01 |
| nextpnr exit | | 0 | 0 |
| run time | | 1,797 s | 1,793 s |
| crossings | | 22, 0 failures | 22, 0 failures |

Utilization: 67,419 TRELLIS_COMB (80.6 %), 164 DP16KD. The `alloc_clk` worst
paths are now 12.86 ns on seed 1 (the record merge's queue count into
enqueue's notice hold register) and 12.93 ns on seed 2 (the link-column RAM to
the chase's address register). Placements:
`pnr_3ad27bd_seed1_placement.png`, `pnr_3ad27bd_seed2_placement.png`.

## Commit f37dd67, seeds 1 to 3

The store's link column was then rebuilt from 4K x 4 blocks (commit f37dd67),
which removes the output multiplexer between the link RAM and the chase's
address register, at one more EBR per slice. Seeds 1 to 3 were routed the same
way, and all three meet every clock.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `alloc_clk` | 75 | 77.38 | 78.54 | 80.42 |
| `rx_clk_l` | 150 | 172.95 | 161.76 | 157.28 |
| `rx_clk_r` | 150 | 155.01 | 159.97 | 163.43 |
| `tx_clk_l` | 150 | 188.57 | 188.96 | 190.80 |
| `tx_clk_r` | 150 | 170.59 | 181.23 | 189.90 |
| `ctrl_clk` | 50 | 143.10 | 138.27 | 142.33 |
| `qspi_sck` | 25 | 160.64 | 162.05 | 155.16 |
| nextpnr exit | | 0 | 0 | 0 |
| run time | | 1,816 s | 1,790 s | 1,649 s |

Utilization: 67,162 TRELLIS_COMB (80.3 %), 168 DP16KD (80.8 %). The
`alloc_clk` worst paths are 12.92 ns (seed 1, the chase's read turn into its
ready flags), 12.73 ns (seed 2, the execute stage's entry into the positive
deficit flag) and 12.43 ns (seed 3, a link-column block into the chase's
address register), so no single path dominates any more.

The crossing check at first reported two failures on each of these routes: a
`qspi_sck` flop that yosys had named after a net beginning with
`sync_resp_ack` matched the synchronizer row and carried logic in front of it.
It is a held-data flop of the QSPI answer. `flow/cdc_check.py` now matches
synchronizer rows only on flops whose own names carry no derived net name, and
every route above, these three included, passes with 22 crossings and 0
failures. The check still fails on the first trial route
(`pnr_first.md`), which had logic in front of the lock-state synchronizer.
Placements: `pnr_f37dd67_seed1_placement.png` to `..._seed3_placement.png`.
