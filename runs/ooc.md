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

## The grant loop at 100 MHz

The grant unit with its chase, the store and one whole slice were placed and
routed out of context at 100 MHz on `alloc_clk`, seed 1, with
`flow/ooc/run_ooc.sh` and the file lists given in "Out-of-context timing with
parked nodes". The baseline is commit ee6f5cd and the result commit bc40855.
The logic is unchanged cycle for cycle, except the deficit sign flags described
under the execute stage.

| Unit | RTL | LUT4 | FF | DP16KD | `alloc_clk` MHz |
|---|---|---|---|---|---|
| `grant_pipe` with the chase | ee6f5cd | 5,876 | 1,987 | 8 | 85.62 |
| `grant_pipe` with the chase | bc40855 | 6,100 | 2,056 | 8 | 106.42 |
| `port_slice` | ee6f5cd | 13,989 | 7,185 | 49 | 67.07 |
| `port_slice` | bc40855 | 14,279 | 7,254 | 49 | 80.12 |
| `desc_store` | ee6f5cd | 2,347 | 550 | 17 | 95.77 |
| `desc_store` | bc40855 | 2,332 | 550 | 17 | 89.60 |

The grant unit meets 100 MHz on seeds 1 to 3 (106.42, 106.52 and 103.72 MHz).
The store's read side only lost its own copy of the codeword position
function, and both store runs end in the free list's list-length compare, so
the 6 % between them is placement (the store run of bc40855 is that of
643e7da, whose store is the same).

The slice does not meet 100 MHz. At ee6f5cd its worst path lay outside the
grant loop, from the grant unit's registered ECC report through the slice's
uncorrectable flag, enqueue and the store's link write enable into the link
column's data input (14.91 ns). At 643e7da (80.72 MHz) it was the record FIFO's
partner-reset request through enqueue's notice logic and the allocation into
the free list's `newest` pointer (12.39 ns). At bc40855 it is the store's
quanta correction after the descriptor RAM into a chase return entry, five LUTs
after the RAM with one long hop to the entries:

```
clk-to-q   4.26   4.26 u_store.u_desc.memory.0.6.DOB2
logic      0.18   5.88 u_store.u_desc.rd_data_LUT4_Z_12.F
routing    2.60  11.01 u_grant.u_chase.quanta_back_LUT4_Z_1_C[1] (26,7) -> (5,31)
logic      0.18  12.36 u_grant.u_chase.read_final[3]_LUT4_B_Z_LUT4_Z_2.F
setup      0.00  12.48 u_grant.u_chase.entry[12]_TRELLIS_FF_Q_14.DI
```

The deepest LUT paths into the grant unit's registers, counted in the
synthesized netlists of ee6f5cd and 643e7da as `flow/ooc/lut_depth.py` does:

| Endpoint | ee6f5cd | 643e7da |
|---|---|---|
| chase `ready` | 14 | 9 |
| chase `follow_ready` | 14 | 10 |
| chase `addr`, from registers | 12 | 6 |
| `s3_stored` | 15 | 10 |
| `s3_positive` | 14 | 10 |
| `outcome` | 13 | 8 |
| `s1_entry_fresh` (now the fresh map's `group_seen`) | 12 | 9 |

### The chase

At ee6f5cd the grant unit's worst path was the chase's read credit, 13 LUTs
from a context's `count` through its busy flag, the held count, the
grant count, the allocation and the free context's index into `ready`
(11.68 ns). The credit is now sized in three parts. As the request is
registered, the room left by the cached descriptors, min(q, l) - c, is found
for every read limit and picked by the late limit. Each context keeps its
returned descriptors plus its reads still due in a `load` register, so the
credit cycle only compares and subtracts 3 bits per context, in parallel, and
picks the extended or allocated context from one-hot flags. The context that
would issue is marked one-hot beside the encoded pick, and the ready and follow
flags are formed for a refused and a granted read, so the store's late grant
only selects one. A simulation assertion checks `load` against the count and
the reads due in every cycle.

The link path from the link column to `addr` was six LUT levels after the RAM
before and after these steps. In the slice the credit logic no longer reaches
`addr`, so the link and its correction are the whole path.

### The execute stage

S2 decoded the dequeue and shadow words itself, recomputing syndromes that S1
had already formed, and its worst path ran from `s2_entry` through that decode
into `s3_stored` in 15 levels. S1 now registers the Hamming syndromes and the
overall parities (the dequeue word's parity in four kept parts), and S2 only
decodes them. The deficit compare against a quanta count takes the borrow of a
10-bit subtraction, with one kept comparator per source, because synthesis
otherwise shared one comparator behind the forwarding mux, after the dequeue
RAM. The fresh map registers the group word in S0 and picks the bit in S1.

The deficit after one or two grants, with and without the next weight, had two
carry chains in series (the pair of quanta, then the difference). Each sum of
three or four words now goes through one row of full adders and one carry
chain. The sign flags after two grants, and after one grant with the weight
added, are taken from sums two bits wider than the deficit. Before, they were
compares on 16-bit intermediate sums, and the deficit plus a weight of 1023
(32,736 quanta) can pass 32,767 when a renewal follows a grant. The new flags
are the true signs of the stored deficit, which the sign assertion in S3
already required.

### Attempts

| Commit | Step | Grant unit MHz | Worst path afterwards |
|---|---|---|---|
| 5573925 | credit sized per context with `load` and one-hot issue flags | 85.19 | fresh map lookup behind the S0 read address, 11.74 ns |
| f447ce1 | S2 decodes the syndromes and parities registered in S1 | 100.35 | dequeue RAM into `s2_covers`, 9.97 ns |
| 797b76f | deficit compare from a borrow, dequeue parity in four parts | 101.33 | `s2_cache_ahead` through the deficit arithmetic into `s3_positive`, 9.87 ns |
| e964ec6 | ready and follow flags for both grant answers (df84d51), fresh bit picked in S1 | 96.82 | two carry chains of the deficit into `s3_positive`, 10.33 ns |
| 0ea61fc | one full-adder row and one carry chain per deficit sum | 106.44 | S0 read address into the fresh map's group word, 9.40 ns |
| 643e7da | one full-adder row shared by the three- and four-word sums | 101.49 | `s2_look_ahead` through the chase lookup and the cache refill into `s3_stored`, 9.85 ns |
| bc40855 | a simulation check of the deficit sums, and the sums moved to module level | 106.42 | S1 LLID through the fresh bit and the S1 entry mux into `s2_head_node`, 9.40 ns |

The figures of 0ea61fc and 643e7da differ by 5 % for logic of the same
function and depth, which is how far one mapping or seed moves this unit. On
643e7da the grant unit reaches 101.49, 104.13 and 98.01 MHz on seeds 1 to 3.
All three worst paths are the merge in S2, from `s2_look_ahead` through the
chase's shifted lookup, the take count and the cache refill into `s3_stored`,
ten LUTs (9.85, 9.60 and 10.20 ns). Seed 3 misses 100 MHz by 0.20 ns. On
bc40855, with the same logic, seeds 1 to 3 reach 106.42, 106.52 and
103.72 MHz, and their worst paths end in `s2_head_node`, the dequeue RAM's
write data and `s3_stored` (9.40, 9.39 and 9.64 ns).

Because the slice's worst path hides the grant loop, the store, the scheduler
and the grant unit were also routed together in a scratch wrapper that is not
committed, wired as in `port_slice` with every other signal on a port. It
reached 87.21 MHz at e964ec6 (descriptor RAM through the quanta correction into
a chase return entry, 11.47 ns) and 90.76 MHz at 0ea61fc (chase `ready` through
the read request, the free list's fetch choice and the port B address
multiplexer into the descriptor RAM's address, 11.02 ns). Two more steps on the
store's read side were tried in the wrapper and dropped:

| Step | Wrapper MHz | Result |
|---|---|---|
| correction syndromes kept as four-bit XOR parts | 84.08 | the quanta correction was still mapped six levels deep, so it was reverted |
| port B address with the free list's late choices last | 87.62 | the chase's start pick became the worst path, so it was reverted |

Synthesis takes a block RAM output for a flop and maps the corrections after
the RAM for area, six levels deep, which neither step changed. What is left is
to take the raw quanta and link into the chase and correct them a cycle later.
The full device was not placed and routed with this RTL.

The lint, the unit suites that contain the grant unit (grant, replay with 85
cases, scrub and top) and the top-level CI set pass on bc40855, with relapse
failing as its listed known miss. The other unit suites pass on 643e7da. The rate
and latency figures are those of ee6f5cd: one backlogged LLID is delivered at
40.0 M descriptors/s per port, the grant unit grants 48.13 M/s while
backlogged, and the idle scenario's worst latency is 400 ns.

## The store side of the grant loop

On the release routes the store's side of each slice's grant loop kept little
margin: the quanta correction after the descriptor RAM into a chase return
entry, and the free list's `oldest` pointer through the read target into the
store's port B address (`pnr_release.md`). The chase now registers the raw
quanta with their short code and corrects them as the descriptor lands in its
context, a cycle after the read returns, and the free list forms its port B
address and claim a cycle ahead (`pnr_store_margin.md`). The slice, the grant
unit with its chase and the store were placed and routed out of context at
100 MHz on `alloc_clk`, seed 1, with `flow/ooc/run_ooc.sh` and the file lists of
"Out-of-context timing with parked nodes". The baseline is f28cbc9, whose RTL
is that of the release.

| Unit | RTL | LUT4 | FF | DP16KD | `alloc_clk` MHz | Worst path |
|---|---|---|---|---|---|---|
| `port_slice` | f28cbc9 | 14,311 | 7,296 | 49 | 78.52 | ECC report through enqueue's kill into the shadow fresh map, 12.74 ns |
| `port_slice` | 0e95003 | 14,268 | 7,353 | 49 | 85.76 | free list's next-cycle level into `port_b_node`, 11.66 ns |
| `port_slice` | 2136462 | 14,365 | 7,353 | 49 | 81.06 | ECC report through enqueue's kill into the shadow fresh map, 12.34 ns |
| `port_slice` | 09e9e1b | 14,292 | 7,354 | 49 | 81.42 | packer's open start through its carry chains into `open_count`, 12.28 ns |
| `grant_pipe` with the chase | f28cbc9 | 6,100 | 2,056 | 8 | 106.42 | S1 LLID into `s2_head_node`, 9.40 ns |
| `grant_pipe` with the chase | 0e95003 | 6,011 | 2,087 | 8 | 105.71 | `s3_nodes_pick` into the dequeue table's write data, 9.46 ns |
| `desc_store` | f28cbc9 | 2,344 | 550 | 17 | 94.89 | list-length compare into the link column's port A data, 10.54 ns |
| `desc_store` | 0e95003 | 2,319 | 590 | 17 | 100.43 | list-length compare into the link column's port A data, 9.96 ns |
| `desc_store` | 09e9e1b | 2,417 | 591 | 17 | 103.38 | spill count through the recycle read into the fetch address formed ahead, 9.67 ns |

The quanta path is gone from the grant unit and the slice: the descriptor
RAM's output now reaches only the chase's landing register, and the grant
unit's figure moved by less than one seed moves it. The store's worst path at
0e95003 is the free-list compare of the baseline, so its 5.8 % there is
placement, and 09e9e1b takes that compare off the path.

### Attempts

| Commit | Step | Slice MHz | Worst path afterwards |
|---|---|---|---|
| 0e95003 | quanta corrected in the chase's landing cycle, free list's port B address and claim formed a cycle ahead | 85.76 | the chase's request through the spill count and the level's two carry chains into `port_b_node`, 11.66 ns |
| 2136462 | `port_b_node` holds the fetch-or-spill address only, the registered forced-spill flag picks the spill in the port B cycle, and the next cycle's level marks come from compares of the registered level | 81.06 | ECC report through the slice's uncorrectable flag, enqueue's kill and `shadow_wr_en` into the grant unit's shadow fresh map, 12.34 ns |
| 09e9e1b | shorter free list compared a cycle ahead of the spill target, from the store's own worst path | 81.42 | packer's open start through its carry chains into `open_count`, 12.28 ns |

The worst path of 0e95003 was the one the full-device routes also showed
(`pnr_store_margin.md`):

```
clk-to-q   0.40   0.40 u_store.ecc_link_TRELLIS_FF_Q_14.Q
logic      0.18   2.22 ecc_uncorrectable_LUT4_Z.F
routing    2.20   4.42 ecc_uncorrectable (53,19) -> (27,4)
logic      0.18   5.76 u_store.free_c_en_LUT4_C.F
logic      0.29   9.14 u_store.u_free_list.level_pop_CCU2C_S1$CCU2_COMB1.F
logic      0.18  10.41 u_store.u_free_list.force_next_LUT4_Z.F
setup      0.00  11.66 u_store.u_free_list.port_b_node_TRELLIS_FF_Q_5.DI
```

After 2136462 the slice's worst path is the one of the baseline, outside the
store and the chase:

```
clk-to-q   0.40   0.40 u_enqueue.u_table.ecc_copy_TRELLIS_FF_Q_3.Q
logic      0.18   2.44 ecc_uncorrectable_LUT4_Z.F
logic      0.18   4.18 u_enqueue.write_c_LUT4_Z.F
routing    1.84   6.01 shadow_wr_en (51,28) -> (80,29)
logic      0.18  11.41 u_grant.u_shadow_fresh.merged_LUT4_Z_1.F
setup      0.00  12.34 u_grant.u_shadow_fresh.word_at_set.0.2$DPRAM_COMB1.WD
```

It is the same path on the baseline (12.74 ns), and on 0e95003 it was shorter
than the free list's, so the 85.76 and 81.06 MHz differ by placement of logic
that these steps did not touch. The third step took the store's own worst
path, the list-length compare into the link column's write data, and the
slice then ended in a packer (12.28 ns). The best slice figure is 85.76 MHz,
limited there by the free list's register stage, which 2136462 removed. After
it, no store or chase path is the slice's worst, and the slice misses 100 MHz
on enqueue, grant unit and packer logic, which these steps did not change.

The grant unit figures of 0e95003 hold for 09e9e1b, whose chase differs only
in a simulation check. The tests run on each step are listed in
`pnr_store_margin.md` (Tests).
