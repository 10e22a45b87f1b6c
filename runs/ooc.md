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

## The ECC scrub in one slice

The scrub was added to the slice in three steps, and the slice was synthesized
and routed out of context after each, seed 1, at 100 MHz on `alloc_clk`, with
`flow/ooc/run_ooc.sh port_slice alloc_clk 100` and every slice source. The
baseline is commit 6bf5cb8, the last one without the scrub.

| RTL | LUT4 | FF | DP16KD | `alloc_clk` MHz |
|---|---|---|---|---|
| 6bf5cb8, no scrub | 12,967 | 6,338 | 42 | 85.38 |
| scrub, port B and S0 chosen on the chase's requests | 13,681 | 6,802 | 42 | 81.15 |
| port B chosen from registers, S0 still on the merge request | 13,675 | 6,803 | 42 | 80.61 |
| every slot chosen from registers (6098840) | 13,684 | 6,805 | 42 | 82.09 |

The first version put the chase's read request into the store's port B address
multiplexer and the chase's merge request into the dequeue table's read address.
Both became the slice's worst path:

```
logic      0.18   4.55 u_store.fetch_en_LUT4_Z.F
logic      0.18   9.55 u_store.port_b_other_LUT4_Z_5.F
setup      0.17  12.32 u_store.u_desc.memory.0.4.ADB4
```

```
clk-to-q   0.40   0.40 u_scrub.deq_wait_TRELLIS_FF_Q_2.Q
logic      0.18   3.69 u_grant.read_llid_LUT4_Z_7_D_LUT4_Z_1.F
setup      0.00  12.40 u_grant.s1_entry_fresh_TRELLIS_FF_Q.DI
```

Both choices now come from registers: a store read takes port B after a cycle
in which nobody else used it, and a scrub offer takes S0 after a cycle without
a merge request, or by a registered force. The worst path of the last run is
the grant pipeline's own ECC event logic (`s2_entry` to `s3_positive`, 12.18 ns),
which the scrub does not touch. The scrub costs 717 LUT4 and 467 flip-flops
per slice and no EBR, mostly the write-back registers, the watch comparators
and the slice's ECC counters and event queue.

One seed only was routed for each step, so the 3 MHz between the baseline and
the last run is within what seeds move. The full device was not placed and
routed with the scrub, and its 75 MHz closure must be checked again.
