# Grant unit out of context at 100 MHz

The release stage ooc-grant places and routes `grant_pipe` alone on the LFE5U-85F-8BG756 against 100 MHz:

```
flow/ooc/run_ooc.sh grant_pipe clk 100 rtl/common/secded_enc.sv rtl/common/secded_dec.sv \
  rtl/common/sdp_ram.sv rtl/common/tdp_ram.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/async_fifo.sv rtl/alloc/*.sv
```

The stage uses seed 1. Every step below was also run with `OOC_SEED=2`, and you can repeat any row the same way. On 526ae78 the unit reached 89.69 MHz on seed 1 and 90.99 MHz on seed 2, both times on the S1 refill sum. Three steps in `grant_pipe.sv` and the entry map (`grant_fresh.sv`) bring seed 1 to 104.17 MHz. Seed 2 reaches 99.47 MHz and still misses by 0.05 ns, on the S3 write-back.

## Results

| Commit | Step | Seed 1 | Seed 2 | LUT4 | Flops | CCU2C |
|---|---|---|---|---|---|---|
| 526ae78 | before | 89.69 MHz, `s1_llid` into `s2_total`, 11.15 ns | 90.99 MHz, the same path, 10.99 ns | 5,365 | 2,766 | 637 |
| abfb3b4 | forwarding matches registered in S0, flag for two grants beside the cap | 93.43 MHz, `state` through the profile read into `view`, 10.70 ns | 97.49 MHz, S3 node pick into the dequeue table's write data, 10.26 ns | 5,378 | 2,771 | 657 |
| 7a90e5a | S1 sum on the stored level, pass flag from a copy of the run state | 95.22 MHz, S3 write data, 10.50 ns | 94.71 MHz, S3 write data, 10.56 ns | 5,372 | 2,773 | 656 |
| 9f98866 | a quarter of the entry map picked in S0, each grant's level beside the cap | 104.17 MHz, S3 write data, 9.60 ns | 99.47 MHz, S3 write data, 10.05 ns | 5,395 | 2,677 | 656 |

The LUT levels below were counted with `flow/ooc/lut_depth.py` in the seed 1 netlists. Carry cells count as no level, so the table leaves out the chains that the S2 steps took out of series.

| Path | 526ae78 | abfb3b4 | 7a90e5a | 9f98866 |
|---|---|---|---|---|
| `s1_llid` into `s2_total` | 10 | 9 | 9 | 8 |
| `s2_trusted` into `outcome` | 10 | 10 | 9 | 9 |
| `s2_trusted` into `s3_level` | 10 | 10 | 9 | 9 |
| any register into `view` | 10 | 9 | 7 | 7 |
| deepest path of the unit | 11 | 11 | 11 | 11 |

## Causes and fixes

On 526ae78 the worst path of both seeds started at `s1_llid`. Its flop sat 35 columns from the compares that find the write-backs a read missed, and those compares selected the bucket and entry words in front of the 32-bit carry chain of `s1_total`:

```
Info:   clk-to-q  0.40  0.40 Source s1_llid_TRELLIS_FF_Q_9.Q
Info:    routing  2.37  2.77 Net s1_llid[0] (17,25) -> (52,16)
Info:      logic  0.18  6.89 Source s1_full_LUT4_Z.F
Info:      logic  0.33 11.03 Source s1_total_CCU2C_S0$CCU2_COMB0.F
Info:      setup  0.00 11.15 Source s2_total_TRELLIS_FF_Q_20.DI
Info: 2.81 ns logic, 8.34 ns routing
```

The matches of S3, S4 and S5 against the read are now formed in S0 from `read_llid` and registered, so the forwarding muxes take their selects from flops. The S2 paths behind it ran from `s2_trusted` through the burst cap's carry chain and then the subtraction of both grants into the outcome register. Because `min(B, T) - q` is above zero exactly when `T - q` and `B - q` are, the flag for two grants is now taken from two subtractions beside the cap.

With those paths gone, seed 1 was limited by the profile read. The pass flag ahead of the profile table's read address was formed from the 3-bit state and four pass flags in three LUT levels. A flop that copies "state is RUN" and one flag for every pass but an offer now form it in one LUT. The S1 sum also no longer sees a full bucket, because S2 uses `s2_total` only with a trusted refill, which a full bucket never has.

The sum still waited for the entry map. `grant_fresh` registered a 64-bit word and picked the bit after the register, five LUT levels in front of the sum's low bits. The map now picks a quarter of the word in the read cycle (two LUT levels after the LUT RAM) and the bit from 16 in S1. In S2, each grant is subtracted from the level and from the burst beside the cap, which then picks one of the two, so no carry chain into `s3_level` waits for another.

Every step keeps the unit's behaviour. Assertions check the registered matches, the run state copy and the pass flag against the terms they replace in every simulation. The existing integer check of the S2 bucket flags and levels covers the sum and the flags, and the entry map picks the same bit as before. `GRANT_BUILD=build/grant tb/unit/grant/run.sh` gave 46 passed with output identical to that of 526ae78, the "pair", "backlog" and "rate" lines included, `SCRUB_BUILD=build/scrub tb/unit/scrub/run.sh` gave 19 passed with identical output and `same_strict` still a known miss, and the replay of the model traces (`tb/unit/replay/run.sh`) gave 85 passed with identical output. `flow/lint.sh` is clean.

## Remaining path

On 9f98866 the worst path of both seeds runs from the S3 grant count `s3_nodes_pick` through the node and chain position pick and the SECDED encoder into the overall check bit of the dequeue table's write data:

```
Info:   clk-to-q  0.40  0.40 Source s3_nodes_pick_TRELLIS_FF_Q.Q
Info:    routing  1.16  2.84 Net s3_take_after[0]_LUT4_D_Z[2] (21,14) -> (20,7)
Info:    routing  1.09  9.87 Net entry_wr_data[107] (21,12) -> (19,22)
Info:      setup  0.18  10.05 Source u_dequeue_table.memory.0.5.DIA17
Info: 2.37 ns logic, 7.68 ns routing
```

The path has 10 LUT levels between the count and the RAM pin, and by the routed net delays the next write data bit (a Hamming check) arrives about 0.8 ns earlier. Two further changes were built and run, and neither was kept:

| Change | Seed 1 | Seed 2 | LUT4 |
|---|---|---|---|
| chain position formed for each count and kept apart, picked last | 94.77 MHz, S3 write data, 10.55 ns | 99.02 MHz, S2 head quanta into `s3_stored`, 10.10 ns | 5,536 |
| overall check bit split into the placed nodes' share, formed for each count, and the rest | 96.55 MHz, a Hamming bit of the S3 write data, 10.36 ns | 94.92 MHz, round count into `current_one`, 10.53 ns | 5,489 |

The first left the path at 10 LUT levels and added 141 LUT4. The second took the overall bit off the path, but a Hamming bit then led on seed 1, and seed 2 was then limited by the round count into `current_one`. Forming all eight check bits from shares would add an estimated 200 LUT4 to the S3 write-back, and it was not built.

## Not checked

Only seeds 1 and 2 were run, and seed 2 misses 100 MHz. The full design was not placed and routed (`make pnr-seeds`), so whether `alloc_clk` keeps its margin at 75 MHz in the slices is not known. The other unit suites, the top-level testbench, the planted faults and the netlist and four-state runs were not made. The three planted faults in `grant_pipe.sv` sit on lines that these steps did not touch. The paths over 10 ns were ranked from the routed net delays with fixed cell delays, which come within about 0.3 ns of nextpnr's own figures, so only nextpnr's worst path of each run is quoted above as a timing figure.

## After the rate mends

The three steps above were merged with the mends for a backlog beside a
lightly loaded LLID and for the chase lookup (`runs/pair_rate.md`), which add
an end of the visit to the S2 round logic, the re-offer request and a term of
the lookup. The same stage on the merged tree, ad04e0e:

| Seed | MHz | Worst path |
|---|---|---|
| 1 | 97.02 | `s3_stored` through the queued count and the round change into `s3_next_in`, 10.31 ns, 7.10 ns of it in routes |
| 2 | 95.72 | the calendar's `op_slot` into `ins_far`, 10.45 ns, 8.07 ns in routes |

Seed 1 stays above the 94.48 MHz that was listed before the mends, and both
seeds miss the 100 MHz target.

## Reads ahead at weight 2, the hold on short rings and the kept spend

The rate mends of `runs/pair_rate.md` (Backlogs beside other traffic) add
terms to S2's outcome and S3's read limit. The first form of them dropped the
unit to 91.04 MHz on seed 1, 91.02 on seed 2 and 96.45 on seed 3, against
97.55, 94.36 and 94.10 on d7edc0b. The worst paths moved between three
families from seed to seed: the S3 write data into the dequeue table's
overall check bit, the S1 sum behind the entry map, and S2's grant into the
round counts. Two steps took the write data path apart, and each keeps the
written word bit for bit.

- The check bits of the written entry are the code of the entry with its node
  fields cleared, XOR the code of the node fields alone. The fields are formed
  for each grant count and for a kept entry, each is encoded, and the grant
  count picks the share last. An assertion compares the result with the whole
  entry's code in every simulated cycle, and a planted pick that ignores a kept
  entry fires it in the grant unit's `ecc` and `flush` cases.
- The SECDED overall parity is formed from the data bits that it covers an
  odd number of times, instead of from the Hamming bits and the data. A check
  of 20,000 random 97-bit words found no difference, and 10,051 with a planted
  wrong mask. The common unit suite's encoder and decoder cases pass.

| Tree | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| d7edc0b | 97.55 (release) | 94.36 | 94.10 |
| first form | 91.04 | 91.02 | 96.45 |
| final limits, write data split | 96.77 | 91.17 | 98.06 |
| RTL of 836650e, overall parity from the data | 103.53 | 94.09 | 87.63 |

On 836650e's RTL seed 2 is limited by S2's grant into the cache take, 10.63
ns with 8.05 ns in routes, and seed 3 by the S1 sum behind the entry map,
10.05 ns past its 1.83 ns first route from `s1_llid`. The spread between seeds
is as wide as any step above, so only seed 1, the stage's seed, is claimed.
With `--placer static`, which the full flow uses, seed 1 gives 97.69 MHz on
d7edc0b and 98.06 MHz with the write data split.
