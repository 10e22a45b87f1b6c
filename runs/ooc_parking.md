# Out-of-context timing with parked nodes

Parking keeps the node of each cached descriptor in the dequeue table (12 more bits of entry, 97 bits with SECDED, one more EBR), frees or parks every granted node a cycle after S3, and takes the frees off the chase. Two paths had to stay as they were: the execute stage S2 of `grant_pipe.sv` and the chase's step from a returned link to its next read address. Both units were timed out of context with `flow/ooc/run_ooc.sh` at 100 MHz on the LFE5U-85F-8BG756, before the change (commit 6bf5cb8) and at three later commits:

```
flow/ooc/run_ooc.sh grant_pipe clk 100 <common> rtl/alloc/*.sv
flow/ooc/run_ooc.sh port_slice alloc_clk 100 <common> rtl/alloc/*.sv rtl/link/*.sv rtl/ctrl/slice_regs.sv rtl/top/port_slice.sv
```

`OOC_SEED` chose the placer seed. Every run misses 100 MHz, as `runs/ooc.md` already records for both units.

## Achieved frequency

| Unit | Seed | 6bf5cb8, before | f699a84 | 4d6a365 | 4444c77 |
|---|---|---|---|---|---|
| `grant_pipe` | 1 | 84.95 | 82.90 | | 80.41 |
| `grant_pipe` | 2 | 81.65 | 82.86 | | |
| `grant_pipe` | 3 | 85.79 | 79.67 | | |
| `grant_pipe` | 4 | 84.62 | 84.62 | | |
| `grant_pipe` | 5 | 85.32 | 79.74 | | |
| `port_slice` | 1 | 85.38 | 73.89 | 80.72 | 85.03 |
| `port_slice` | 2 | 77.85 | 79.80 | 83.13 | |
| `port_slice` | 3 | 82.49 | 79.83 | 82.61 | |

Before the change the worst paths were the S2 execute stage (grant seeds 1, 2 and 4 and slice seeds 2 and 3, 11.77 to 12.84 ns), the chase credit (grant seeds 3 and 5) and the free list behind enqueue's allocation (slice seed 1, 11.71 ns).

At f699a84 the worst path of slice seed 1 was the link path that `runs/ooc.md` describes, with its five LUTs placed across the device:

```
clk-to-q   4.26   4.26 u_store.g_link[1].u_link.memory.0.0.DOB1
routing    2.51  10.73 u_grant.u_chase.rd_link_LUT4_Z_2_D[2] (53,32) -> (31,7)
routing    2.33  13.24 rd_link[5] (31,7) -> (44,35)
setup      0.00  13.53 u_grant.u_chase.addr[3]_TRELLIS_FF_Q_5.DI
```

The last correction LUT was pulled toward the chase's sixteen return entries, which all loaded the corrected link. Commit 4d6a365 keeps no link in those entries (a trusted entry's link is the node read after it, or the context's next address), so the link drives only the four address registers. From then on the worst slice paths are the chase credit (seeds 1 and 2, 12.38 and 12.02 ns) and a descriptor read into a return entry (seed 3, 12.10 ns). Neither watched path is the worst on any of these three seeds. At 4444c77, slice seed 1 reaches 85.03 MHz against 85.38 before, with S2 into `s3_positive` as its worst path (11.76 ns, against at most 11.71 ns before).

## Logic levels

Because the routed figures move by several percent from seed to seed, the LUT levels were also counted in the synthesized slice netlists with `flow/ooc/lut_depth.py`. Carry cells count as no level.

| Path | 6bf5cb8 | f699a84 | 4444c77 |
|---|---|---|---|
| link column RAM to the chase address (`u_chase.addr`) | 6 | 6 | 6 |
| S2 into the stored dequeue entry | 13 | 13 | 13 |
| S2 into any S3 register | 15 | 14 | 14 |
| S2 into grants, fills, outcome and DRAIN | 14 | 11 | 12 |
| chase registers | 14 | 16 | 14 |
| free list | 12 | 12 | 13 |

Neither watched path gained a level. The chase's and the free list's deepest paths run through logic that the change did not deepen (the chase credit, and the recycle pointer behind enqueue's allocation), and their count moves by one or two levels with the rest of the netlist.

## Steps

| Commit | Step | Grant seed 1 | Slice seed 1 |
|---|---|---|---|
| 7e02b5a | parking as first built | 82.03 | |
| 6ca9000 | chain node choice taken ahead of the merge count | 75.19 | 79.06, S2 merge from `s2_ahead` across the device |
| 20abb37 | a copy of `s2_ahead` for the chase lookup, recycle entries picked before the pop | 82.56 | 82.02, S2 grant count into the entry, 12.19 ns |
| f699a84 | the cached nodes chosen in S3, so the grant count selects fewer bits in S2 | 82.90 | 73.89, link path placed across the device |
| 4d6a365 | no link in the chase's return entries | | 80.72, chase credit |
| 4444c77 | successor flags for the chase entries taken from the count | 80.41, chase credit, 12.44 ns | 85.03, S2 into `s3_positive`, 11.76 ns |

## Not settled

Over slice seeds 1 to 3 the mean is 81.91 MHz before and 82.15 MHz at 4d6a365. The grant unit alone was last timed on all five seeds at f699a84, where its mean was 81.96 MHz against 84.47 before, and S2 was its worst path on four seeds. At 4444c77 only its seed 1 was run (80.41 MHz against 84.95, with the chase credit as the worst path), and only slice seed 1. Seeds 2 to 5 of the grant unit and seeds 2 and 3 of the slice were not rerun at 4444c77. Full-device place and route of the merged design (`make pnr-seeds`) decides whether `alloc_clk` still closes at 75 MHz, and it was not run here.
