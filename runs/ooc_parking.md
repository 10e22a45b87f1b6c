# Out-of-context timing with parked nodes

Parking keeps the node of each cached descriptor in the dequeue table (12 more bits of entry, 97 bits with SECDED, one more EBR), frees or parks every granted node a cycle after S3, and takes the frees off the chase. Two paths had to stay as they were: the execute stage S2 of `grant_pipe.sv` and the chase's step from a returned link to its next read address. Both units were timed out of context with `flow/ooc/run_ooc.sh` at 100 MHz on the LFE5U-85F-8BG756, before the change (commit 6bf5cb8) and after it (commit f699a84):

```
flow/ooc/run_ooc.sh grant_pipe clk 100 <common> rtl/alloc/*.sv
flow/ooc/run_ooc.sh port_slice alloc_clk 100 <common> rtl/alloc/*.sv rtl/link/*.sv rtl/ctrl/slice_regs.sv rtl/top/port_slice.sv
```

`OOC_SEED` chose the placer seed. Every run misses 100 MHz, as `runs/ooc.md` already records for both units.

## Achieved frequency

| Unit | Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|---|
| `grant_pipe` | 1 | 84.95 | 82.90 | S2 merge from `s3_take` into the stored entry, 12.07 ns |
| `grant_pipe` | 2 | 81.65 | 82.86 | chase credit into `ready`, 12.06 ns |
| `grant_pipe` | 3 | 85.79 | 79.67 | S2 deficit into the stored entry, 12.55 ns |
| `grant_pipe` | 4 | 84.62 | 84.62 | S2 into `s3_positive`, 11.81 ns |
| `grant_pipe` | 5 | 85.32 | 79.74 | S2 into `s3_positive`, 12.53 ns |
| `port_slice` | 1 | 85.38 | 73.89 | link column to the chase address, 13.53 ns |
| `port_slice` | 2 | 77.85 | 79.80 | chase credit into `ready`, 12.53 ns |
| `port_slice` | 3 | 82.49 | 79.83 | chase credit into `ready`, 12.53 ns |

Before the change the worst paths were the S2 execute stage (grant seeds 1, 2 and 4 and slice seeds 2 and 3, 11.77 to 12.84 ns), the chase credit (grant seeds 3 and 5) and the free list behind enqueue's allocation (slice seed 1, 11.71 ns). After it, S2 is the worst path of grant seeds 1, 3, 4 and 5, and of no slice seed.

The worst path of slice seed 1 after the change is the one `runs/ooc.md` describes, with the same five LUTs, but placed across the device:

```
clk-to-q   4.26   4.26 u_store.g_link[1].u_link.memory.0.0.DOB1
routing    2.51  10.73 u_grant.u_chase.rd_link_LUT4_Z_2_D[2] (53,32) -> (31,7)
routing    2.33  13.24 rd_link[5] (31,7) -> (44,35)
setup      0.00  13.53 u_grant.u_chase.addr[3]_TRELLIS_FF_Q_5.DI
```

## Logic levels

Because the routed figures move by several percent from seed to seed, the LUT levels of each path were also counted in the synthesized slice netlists with `flow/ooc/lut_depth.py`. Carry cells count as no level.

| Path | Before | After |
|---|---|---|
| link column RAM to the chase address (`u_chase.addr`) | 6 | 6 |
| S2 into the stored dequeue entry | 13 | 13 |
| S2 into any S3 register | 15 | 14 |
| S2 into grants, fills, outcome and DRAIN | 14 | 11 |
| free list | 12 | 12 |
| chase registers | 14 | 16 |

Neither watched path gained a level. The chase's deepest path runs through its credit logic, which the change did not touch. Its depth varies with the rest of the netlist, and the grant unit synthesized alone gives 14 levels both before and after.

## What was changed on the way

The first version (commit 7e02b5a) reached 82.03 MHz on grant seed 1. Three steps followed the worst paths that it showed:

| Commit | Step | Grant seed 1 | Slice seed 1 |
|---|---|---|---|
| 7e02b5a | parking as first built | 82.03 | |
| 6ca9000 | chain node choice taken ahead of the merge count | 75.19 | 79.06, S2 merge from `s2_ahead` across the device |
| 20abb37 | a copy of `s2_ahead` for the chase lookup, recycle entries picked before the pop | 82.56 | 82.02, S2 grant count into the entry, 12.19 ns |
| f699a84 | the cached nodes chosen in S3, so the grant count selects fewer bits in S2 | 82.90 | 73.89 |

## Not settled

The routed results do not show that the two paths kept their delay. The mean went from 84.47 to 81.96 MHz for the grant unit (seeds 1 to 5) and from 81.91 to 77.84 MHz for the slice (seeds 1 to 3), while the logic levels of both paths stayed the same. On slice seeds 2 and 3 no S2 or link path is longer than the 12.53 ns worst path after the change, against an S2 path of 12.84 and 12.12 ns before it. On slice seed 1 the link path reached 13.53 ns against at most 11.71 ns before, because its last correction LUT was placed among the chase's return entries, far from the address registers. Full-device place and route of the merged design (`make pnr-seeds`) decides whether `alloc_clk` still closes at 75 MHz, and it was not run here.
