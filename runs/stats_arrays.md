# Statistics arrays out of context

The per-LLID statistics gained a quanta-granted count and drop counts by cause
(pool full, zero length, FIFO flush, scan flush). Three layouts of the counter
arrays were synthesized alone (`synth_ecp5 -nowidelut`) and placed and routed
out of context at 100 MHz, a third above `alloc_clk`, with
`flow/ooc/run_ooc.sh llid_stats clk 100` and `OOC_SEED` set.

| Layout | Arrays | LUT4 | CCU2C | DP16KD | MHz, seed 1 | seeds 2, 3 |
|---|---|---|---|---|---|---|
| Before the split (6bf5cb8) | 4 | 872 | 104 | 8 | 116.41 | not run |
| One array per cause (10825d9) | 7 | 1,839 | 186 | 14 | 111.71 | not run |
| Enqueue causes in one 3,072-word array (8568b5e) | 5 | 1,234 | 127 | 14 | 98.28 | 100.42, 99.39 |
| Refusals in one 2,048-word array, FIFO flush apart | 6 | 1,411 | 148 | 14 | 113.06 | 108.00, 108.65 |

The 3,072-word array is three 1K x 36 banks stacked by address, so its read
passes a 3:1 multiplexer before the epoch compare. Seed 1 reported:

```
clk-to-q  4.26  4.26 Source g_array[3].u_counter.memory.0.1.DOB14
routing   1.55  6.75 Net g_array[3].u_counter.memory.0.5_DOB14[2] (37,21) -> (42,3)
...
ERROR: Max frequency for clock 'clk': 98.28 MHz (FAIL at 100.00 MHz)
```

Zero-length and pool-full refusals now share a 2,048-word array, which needs
only a 2:1 multiplexer after its banks, and the FIFO flush drops keep an array
of their own. The worst path then starts at a 1,024-word array.
Every layout of 14 EBR keeps the device at 192 of 208, and 204 with the field
upgrade.

The full device was synthesized with `flow/synth.sh` and placed and routed
on seed 1 with `flow/pnr.sh 1` at commit
a376469 (RTL of 4fd773c, both changes together). nextpnr exited 0 after 2,471 s
and every clock met:

```
$glbnet$alloc_clk      75.00   77.23  met
$glbnet$rx_clk_l      150.01  169.23  met
$glbnet$rx_clk_r      150.01  169.09  met
$glbnet$tx_clk_l      150.01  195.69  met
$glbnet$tx_clk_r      150.01  177.09  met
DP16KD             192 /     208  ( 92.3 %)
TRELLIS_COMB     69380 /   83640  ( 83.0 %)
cdc: 1977 arcs, 22 crossings, 0 failure(s)
```

Seeds 2 to 4 were not run.
