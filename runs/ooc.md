# Out-of-context timing

Each unit was synthesized alone (`synth_ecp5 -nowidelut`) and placed and
routed out of context on the LFE5U-85F-8BG756 at a third above its clock, seed
1, with `make ooc` (`flow/ooc/run_all.sh`), and one whole port slice with
`flow/ooc/run_ooc.sh port_slice alloc_clk 100`. RTL of commit a8d6e50.

| Unit | Clock | Target MHz | Achieved MHz |
|---|---|---|---|
| `link_rx` | `rx_clk` | 200 | 200.44 |
| `link_tx` | `tx_clk` | 200 | 339.10 |
| `enqueue` | `alloc_clk` | 100 | 122.56 |
| `desc_store` | `alloc_clk` | 100 | 98.04 |
| `grant_pipe` (with the chase) | `alloc_clk` | 100 | 81.49 |
| `packer` | `alloc_clk` | 100 | 129.80 |
| `record_merge` | `alloc_clk` | 100 | 136.43 |
| `llid_stats` | `alloc_clk` | 100 | 116.41 |
| `slice_regs` | `alloc_clk` | 100 | 218.53 |
| `ctrl_block` | `ctrl_clk` | 67 | 158.03 |
| `qspi_target` | `qspi_sck` | 33 | 203.00 |
| `port_slice` (one whole slice, 12,855 LUT4, 41 DP16KD) | `alloc_clk` | 100 | 73.91 |

Three figures miss the one-third margin: the grant pipeline, the store and the
whole slice. On the full device the slice still closes 75 MHz on seed 1
(`pnr_seeds.md`), with 0.33 ns of slack.

## The slice's critical path

The grant loop's execute stage is no longer the slice's worst path: the quanta
computed at enqueue, the cached head and second descriptors and the registered
store reads took the multiplier, the descriptor correction and the store's
clock-to-out out of it. The worst path is now the chase's link-to-next-address
step, which must stay within one cycle so that one LLID's list is followed at
one node a cycle:

```
clk-to-q   4.26   4.26 u_store.u_link.memory.0.3
logic      0.18   8.12 u_store.link_recode_LUT4_D_Z_LUT4_Z
logic      0.18  10.96 u_grant.u_chase.rd_link_LUT4_Z_3
logic      0.18  13.41 u_grant.u_chase.credit_next_valid_LUT4_C_Z_LUT4_B_Z_LUT4_D
setup      0.00  13.53 u_grant.u_chase.addr[1]_TRELLIS_FF_Q_11
```

The link-column RAM's 4.26 ns clock-to-out, three LUTs of link recoding in the
store and five in the chase's read-credit logic land in the chase's address
register, 13.53 ns against the 10 ns target. Inside the grant unit alone the
worst path is the chase's read-credit bookkeeping (12.27 ns, 13 LUT levels from
`credit_repeat` to `addr[1]`). Both are being shortened by taking the raw link
and its syndrome flag into the chase register and deciding the credit one
cycle earlier.

`make ooc` at first counted no unit as below its target: its check read the
wrong field of each figure line. It now reads the achieved frequency and fails
on these three.
