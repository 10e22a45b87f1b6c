# Peak-rate shaping RTL

The shaping RTL was built on top of the settled specification (0dd198f) in
five steps: the profile table and the checked profile index (75f3741), the
bucket with its refill, flags and write-back (7b26018), parking and the
calendar (73c3ef3), the restamp sweep and the read-back (b277904), and a
shorter S1 sum (bfd4fd5). Each was timed out of context with the grant unit
and its chase, seed 1, against 100 MHz on `alloc_clk`:

```
flow/ooc/run_ooc.sh grant_pipe clk 100 rtl/common/secded_enc.sv rtl/common/secded_dec.sv \
  rtl/common/sdp_ram.sv rtl/common/tdp_ram.sv rtl/common/sync_bit.sv rtl/common/reset_sync.sv \
  rtl/common/async_fifo.sv rtl/alloc/*.sv
```

## Out-of-context timing

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | MHz |
|---|---:|---:|---:|---:|---:|---:|---:|
| bc40855 (release 1.0 record) | 6,100 | | | 2,056 | 8 | | 106.42 |
| 7b26018 bucket | 6,888 | 616 | 120 | 2,467 | 10 | 2 | 72.75 |
| 73c3ef3 parking and calendar | 8,127 | 721 | 180 | 2,885 | 11 | 3 | 68.48 |
| b277904 restamp and read-back | 8,460 | 794 | 180 | 2,969 | 11 | 3 | 67.30 |
| bfd4fd5 sum formed in S1 | 8,430 | 794 | 180 | 2,998 | 11 | 3 | 73.53 |

None of them meets 100 MHz, and none meets the 75 MHz of the full device
either, so the shaping RTL does not close the grant loop yet.

The bucket's first cut put the refill's trust test in front of its carry
chain in S2. The pass just ahead of an LLID offered every cycle compared its
written stamp with the stamp read from the RAM, and only then could the
product enter the sums that decide the grants (13.75 ns):

```
clk-to-q   0.40   0.40 s3_stamp_TRELLIS_FF_Q.Q
logic      0.18   3.46 s2_bucket_fix_LUT4_C_Z_LUT4_Z.F
logic      0.29   6.38 end of the 32-bit bucket sum
setup      0.00  13.75 s3_stored_TRELLIS_FF_Q_60.DI
```

At 73c3ef3 the calendar's walk was the worst path. The link word's
uncorrectable flag chose the zero word written back in the same cycle, from
the block RAM's output through the decoder into the RAM's data input
(14.60 ns). The write now waits a cycle. At b277904 the sum of level and
refill had moved to S1, but the trust flag gated the products in front of it,
after the forwarding compares of S1 (14.86 ns, from `s3_scan` through
`entry_wr_en` and `s1_trusted` into `s2_total`). S1 now forms the sum
unconditionally and S2 picks the sum or the level.

At bfd4fd5 the worst path is the one the bucket adds to the execute stage:
the cached head's quanta, taken from S3 when the pass ahead changed the cache,
go through the bucket sum's row of full adders and its 32-bit carry chain into
the flags, the grant count and the entry written back (13.60 ns):

```
clk-to-q   0.40   0.40 s3_stored_TRELLIS_FF_Q_3.Q
logic             ...  head_quanta_LUT4_Z_4, then 32 CCU2C of the bucket sum
logic             ...  granted_LUT4_Z_1, entry_next_LUT4_Z_10
setup      0.00  13.60 s3_stored_TRELLIS_FF_Q_42.DI
```

The deficit avoids the same chain by testing `covers` in S1 and on the
registers ahead of the mux. The bucket flags could do the same: a level at or
above the head's quanta is a compare of its whole quanta with the 10-bit
quanta, a short chain, and the pass just ahead could take no refill, which
leaves only registers in front of the compare. That was built afterwards
(below).

## The grant loop with shaping

Three runs on the same command and seed, starting from the merged shaping
RTL (d7fe6bb), show how far the grant loop came back:

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D | MHz |
|---|---:|---:|---:|---:|---:|---:|---:|
| d7fe6bb merged shaping RTL | 8,350 | 793 | 180 | 3,029 | 11 | 3 | 73.08 |
| 4ea9b8a bucket flags on registers | 8,317 | 779 | 180 | 2,998 | 11 | 3 | 82.19 |
| 0645d56 release deficit test ahead of the mux | 8,292 | 793 | 180 | 2,998 | 11 | 3 | 85.88 |

On d7fe6bb the worst path was still the bucket in S2. The trust flag of the
pass just ahead, with its stamp compare and the no-grant conditions, gated
the refill into the row of full adders, and the sign of the 32-bit sum went
through the flags and the grant count into the level written back
(13.68 ns):

```
clk-to-q   0.40   0.40 s2_bucket_full_TRELLIS_FF_Q
logic      0.18   1.87 s2_ahead_stamp_same_LUT4_B
logic      0.29   6.12 end of the 32-bit bucket sum
logic      0.18   9.47 granted_LUT4_Z_1
setup      0.00  13.68 s3_level_TRELLIS_FF_Q_25
```

At 4ea9b8a a pass right behind another of the same LLID takes no refill. Its
level is then the register `s3_level` as a whole, and the flags that decide
the grants are taken from registers only. *above* is the sign of `s3_level`,
`s2_total` or `s2_level`, and *above after head* compares the whole quanta
of that level with the head's 10-bit quanta (the register `s2_head_quanta` or
the cached head in `s3_entry`), with one compare for every level and head
source, picked by `s2_ahead`, `s2_cache_ahead` and `s2_trusted`. The burst
test `B > q` is taken for both head sources the same way. The sums now give
only *above after both* and the levels written back, and the stamp compare
of the pass ahead is gone. The specification's Peak-rate shaping section
states the cost: the refill left out is kept in the stamp, and an LLID alone
on the ring refills only at the offer that puts it there. The grant unit
suite and the bucket assertions in S2, which check every flag and level
against integer arithmetic, pass unchanged, with the four shaped LLIDs at
0.030, 0.070, 0.150 and 0.300 of their rates and at least 993 quanta under
the bound.

The worst path then left the grant pipeline for the calendar's walk, from
the link RAM through the link decoder, the walk's uncorrectable and
corrected branches and `link_lost` into `walk_llid` (12.17 ns on seed 1,
12.56 ns on seed 2 at 79.63 MHz and 11.74 ns on seed 3 at 85.16 MHz). The
calendar is left as it is here. To find the next path inside the grant
pipeline, a copy whose link decoder outputs were registered, which breaks
the walk and was not committed, was routed on the same seed. It reached
85.76 MHz, and its worst path was the deficit test of a RELEASE offer,
formed behind the S1 entry mux, so the fresh bit of the entry ran through
that mux into the compare (11.66 ns):

```
clk-to-q   0.40   0.40 s1_llid_TRELLIS_FF_Q_4
logic      0.18   4.30 u_entry_fresh.group_seen_LUT4_B_Z_LUT4_D
logic      0.18   9.21 s1_entry_LUT4_Z_76
logic      0.29  10.83 release compare, 10-bit carry chain
setup      0.00  11.66 s2_covers_TRELLIS_FF_Q
```

At 0645d56 the release test is taken on the raw entry, S3 and S4 ahead of
the mux, as the plain deficit test already was. With the real calendar the
run reaches 85.88 MHz, and its worst path is another walk of the calendar,
from the insertion FIFO's read pointer through the slot heads and the link
encoder into the link RAM's write data (11.64 ns). The copy with the
registered link decoder reaches 94.64 MHz, and its worst path is the merge
in S2 that release 1.0 already had, from `s2_look_ahead` through the chase
lookup and the cache refill into `s3_stored` (10.57 ns, ten LUTs). No bucket
path is among the worst any more. The grant unit suite, the scrub suite and
the grant figures are the same at both commits.

The grant unit therefore does not meet 100 MHz yet. What is left is the
calendar's link walk and insertion, which must lose a LUT level or two each
before the release 1.0 merge path in S2 decides again, and that path missed
100 MHz by 0.20 ns on one seed of three already at 643e7da.

## Synthesis of the whole design

`flow/synth.sh olt_top` on the RTL of the last commit:

| Cell | Release 1.0 (affe207) | Shaping | Limit |
|---|---:|---:|---:|
| LUT4 | 58,176 | 70,059 | |
| CCU2C | 4,590 | 6,165 | |
| TRELLIS_FF | 30,157 | 35,217 | |
| DP16KD | 196 | 208 | 208 |
| MULT18X18D | 4 | 16 | 156 |

The first synthesis gave 212 DP16KD: the weight table, with a read port for
the pass and a read-modify-write port for the host and the repair, took two
blocks a slice. It takes one since the table carries `no_rw_check`, because a
read that meets a write on the other port is forwarded. Each slice now holds 3
more blocks (bucket table 2, calendar links 1) and 3 more multipliers
(refill 2, calendar 1).

The LUT4 growth of about 2,970 a slice in the flat netlist is far above the
tenth allowed for the allocator and scheduler (893 of the 8,933 LUT4 a slice
in the release 1.0 baseline).

## Allocator and scheduler budget

The budget was measured as the release 1.0 baseline was, on the RTL of
0645d56:

```
flow/unit_budget.sh 0645d56 build/unit_budget_0645d56
```

The two syntheses ran side by side, and the hierarchical one took 514 s.
The flat netlist has 69,409 LUT4, 35,267 flip-flops, 208 DP16KD and 16
MULT18X18D.

| Slice | Release 1.0 LUT4 | Limit | 0645d56 LUT4 | Growth |
|---|---:|---:|---:|---:|
| 0 | 8,933 | 9,826 | 11,316 | 2,383 (26.7 %) |
| 1 | 8,922 | 9,814 | 11,310 | 2,388 (26.8 %) |
| 2 | 8,922 | 9,814 | 11,310 | 2,388 (26.8 %) |
| 3 | 8,904 | 9,794 | 11,287 | 2,383 (26.8 %) |

Every slice is about 1,490 LUT4 over its limit, so the shaping RTL does not
fit the upgrade's budget. Slice 0 by part, with the grant pipeline split by
the modules of the hierarchical report (local cells of each instance):

| Part | Release 1.0 LUT4 | 0645d56 LUT4 | Growth |
|---|---:|---:|---:|
| grant pipeline's own logic: refill, bucket sums and flags, parking, restamp sweep, read-back and their stage registers | 1,991 | 2,824 | 833 |
| calendar with its link check and code | | 1,273 | 1,273 |
| profile table | | 170 | 170 |
| bucket word check and code | | 118 | 118 |
| dequeue word check and code, the wider entry | 210 | 220 | 10 |
| rest of the grant pipeline (channels, fresh maps, shadow check and code) | 1,034 | 1,034 | 0 |
| chase | 3,074 | 2,976 | -98 |
| enqueue logic and table | 1,704 | 1,645 | -59 |
| scheduler and weight table (index check and repair) | 447 | 583 | 136 |
| ring | 473 | 473 | 0 |
| allocator and scheduler | 8,933 | 11,316 | 2,383 |

The calendar takes more than half of the growth, and the grant pipeline's
own logic a third. The bucket sums are part of that third and show in its
carry cells, 199 CCU2C before and 398 now. The profile divider and the
profile, index and read-back registers sit in the slice's register block,
which is outside the two units and grew from 820 to 1,344 LUT4 (524).
The grant unit out of context (8,292 LUT4 with its chase) is smaller than
the same logic here, because ABC maps each module of the hierarchical run
alone.

## Tests

| Suite | RTL | Result |
|---|---|---|
| grant unit suite, `tb/unit/grant/run.sh` | bfd4fd5 | 20 passed, 0 failed |
| scrub unit suite, `tb/unit/scrub/run.sh` | bfd4fd5 | 18 passed, 0 failed |
| top-level CI set, `tb/top/run.sh` | 75f3741 | 22 passed, 0 failed, no known miss |
| top-level CI set and nine shaping scenarios of the shaping testbench | bfd4fd5 | CI set 22 passed; shape_mix, shape_slow, shape_idle passed; shape_alone, shape_fast, shape_parked, shape_ecc, shape_flush, collide_shape failed |

| grant unit suite | 4ea9b8a, 0645d56 | 20 passed, 0 failed, the same figures at both |
| scrub unit suite | 4ea9b8a, 0645d56 | 18 passed, 0 failed |
| grant unit suite with `reaches` changed to need more than the head's quanta | 4ea9b8a, altered copy | shape fails on the S2 assertion "bucket flags of llid 1 wrong", handoff fails too |
| top-level CI set and nine shaping scenarios, `tb/top/run.sh` | RTL of 4ea9b8a | CI set 24 passed; shape_mix, shape_alone, shape_fast, shape_slow, shape_ecc, shape_idle passed while listed as known misses; shape_parked, shape_flush, collide_shape failed |

The top-level build was made from the RTL of 4ea9b8a. 0645d56 only moves the
release deficit test ahead of the mux and gives the same grant unit figures,
but it was not run at top level. The first failures on 4ea9b8a were:

| Scenario | First failure |
|---|---|
| shape_parked | port 2: 29 LLIDs listed in the calendar, 990 sent more than their burst, 6.77 M/s delivered of 40.00 |
| shape_flush | side 0 time base 462 forwarded-clock cycles off after a 50 us stop of side 1, bound 2 |
| collide_shape | ports 0 and 1: 41 and 38 dual grants in the weight bin, 100 needed |

The grant unit's shape scenario holds four shaped LLIDs at 0.030, 0.070, 0.150
and 0.300 quanta per real-time quantum over 40,000 cycles, with every grant at
least 993 quanta under `r x (interval + 128) + B + one frame`. The LLIDs park
and return 2,847 times, a profile write releases the 4 LLIDs parked at that
moment within 2,600 cycles, and 12 read-backs answer within 40 cycles. The
`shape-tight` run, whose bound leaves out half the burst and the frame, fails
as it must (the first burst is 264 to 329 quanta over it).

With every LLID at profile 0 the top-level CI set at 75f3741 gives the same
summary line as 0dd198f in twenty of its scenarios. collide01 and collide23
differ because their weight writes now land two cycles after they reach the
scheduler and are read one cycle before S0, and both pass with 100 weight
collisions on every port.

The shaping scenarios were run with the top-level testbench that carries
them, not merged yet, on the RTL of bfd4fd5, which grants as ebde1f8 does.
Their failures, none of them investigated yet:

| Scenario | First failure |
|---|---|
| shape_alone | ports 2 and 3 granted 1.0131 and 1.0153 of the rate over 150 us, 1 % allowed |
| shape_fast | ports 1 and 2 granted 1.0214 and 1.0146 of the rate over 150 us |
| shape_parked | port 2: 32 LLIDs listed in the calendar and 58 parks, while 990 were sent more than their burst, and the port's grants stalled |
| shape_ecc | port 2: no flush notice after one uncorrectable word |
| shape_flush | port 3: LLIDs 200, 203 and 205 not read as full after a stopped clock; the restamp sweep has rewritten their buckets by then |
| collide_shape | port 1: LLID 401 still listed in the calendar on a quiet port, and PARKS and RELEASES 5,210 against 5,216 seen by the probes |

The top-level build has no `--assert`, so the RTL's own assertions ran only in
the unit testbenches.

## Failures of the shaping scenarios on d7fe6bb

The scenarios were built with `--assert` at `-O0`, which takes under three
minutes instead of over 30 at `-O2` on the loaded machine:

```
TB_BUILD=build/tb_assert TB_VFLAGS="--assert -CFLAGS -O0" \
  tb/top/run.sh shape_parked collide_shape shape_ecc shape_alone
TB_BUILD=build/tb_fix TB_VFLAGS="-CFLAGS -O0" tb/top/run.sh shape_flush
```

| Scenario | Result | First failure |
|---|---|---|
| shape_alone | pass | 1.000 of the rate on every port, 529 parks |
| shape_ecc | pass | one flush notice each on ports 0 and 2 |
| shape_parked | fail | port 2: 29 LLIDs listed and 30 parks of 990, then 6.77 M/s of 40 and 4,450 drops |
| collide_shape | fail | ran past the 900 s wall-clock limit at `-O0` |
| shape_flush | fail | side 0 and side 1 time base 462 forwarded-clock cycles off after the 50 us stop |

shape_alone and shape_ecc fail no more since the testbench waits out the
burst and parks the LLIDs it plants link words in, so they leave the known
misses. No RTL assertion fired in shape_parked, so its lost parks are not an
overflow of the calendar's insertion queue or a double insertion. The cause
was not found.

### Buckets read as full after a flush

shape_flush required LLID_STATE bit 17 (bucket not written since the flush)
on every parked LLID after the stopped clock. The restamp sweep resumes when
the flush ends and writes every bucket back, so by the time the bench reads
LLIDs 200 to 205 the bit is clear on ports 2 and 3, while the level reads the
full burst (1,048,576, that is 256 quanta). The *Specification* (Errors and
flushes) asks only that every bucket read as full, so the test was wrong. The
check now takes a full bucket as unwritten or at its burst, and the
specification says that the unwritten flag lasts only until the sweep reaches
the LLID.

```
port 2 llid 200 after a stopped clock: level 1048576, unwritten 0, parked 0
port 1 llid 205 after an allocator reset: level 1048576, unwritten 0, parked 0
```

With this change every read-back check of shape_flush passes. It still fails
on the time base check after the clock stop, which is not part of the shaping
logic, and it stays in the known misses.

## Forcing a late restamp sweep

The restamp sweep takes only a free S0 cycle, so a backlog can hold it back.
A new grant unit case, sweep, holds the backlog64 traffic and checks the gap
between two restamp passes of every LLID against 8,720 cycles (one sweep of
8,192 cycles and 528 cycles of waits, so two of them stay inside the 768-tick
clamp). On 1c6dc94 it fails from period 8,734 on, and its longest gap is
17,088 cycles (695 ticks):

```
ERROR period 8734: llid 857 restamped 8734 cycles after its last, bound 8720
sweep: 3305 restamps, longest gap 17088 cycles of 8720
FAIL sweep
```

The case stays in the suite as a known miss, expected to fail, until the
sweep keeps its bound.

A sweep that counts the restamps it owes and holds the scheduler once 64 are
owed was tried on a copy of 1c6dc94. It keeps the bound (longest gap 8,698
cycles), but under a backlog with no free S0 cycle it forces one restamp
every 8 cycles, as a sweep forced at its turn does. Seed 1,
`tb/unit/grant/run.sh`:

| Case | 1c6dc94 | forced once 64 are owed |
|---|---:|---:|
| backlog1 | 41.61 M/s, pass | 37.36 M/s, backlog 598 to 1,240, fail |
| backlog16 | 50.66 M/s, pass | 48.36 M/s, pass |
| backlog64 | 52.30 M/s, pass | 40.48 M/s, fail |
| sweep | longest gap 17,088 cycles, fail | longest gap 8,698 cycles, store pool empty from period 26,838, fail |

The change was not kept. The *Specification* (Restamp sweep) derives why no
period fits: two periods and their waits must stay inside 18,872 cycles, so
the period is at most 9 cycles, and a single backlogged LLID has only 4 % of
margin over 40 M/s. A restamp that takes no S0 cycle, written through the
bucket port in a cycle without a write-back, is what is left to try.

The grant pipeline's size (833 LUT4 a slice over release 1.0) and its S2
merge path out of context were not worked on, and their figures are the ones
above.
## Where the calendar's LUT4 go

The calendar was synthesized alone on the RTL of 1c6dc94, with the same
options as the budget synthesis:

```
TMPDIR=/tmp yosys -p "read_slang -D SYNTHESIS --top calendar rtl/common/olt_pkg.sv \
  rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/sdp_ram.sv rtl/alloc/calendar.sv; \
  synth_ecp5 -nowidelut -top calendar; stat"
```

It maps to 1,246 LUT4, 99 CCU2C, 60 TRELLIS_DPR16X4, 403 flip-flops, one
DP16KD and one MULT18X18D. The budget synthesis of 0645d56 gave 1,273 LUT4
for the same module inside the slice. To find the cost of each structure,
copies of the file with one structure removed or fixed were synthesized the
same way. None of them works as a calendar, and none was committed.

| Copy of calendar.sv | LUT4 | CCU2C | DPR16X4 | FF | Cost of the structure (LUT4) |
|---|---:|---:|---:|---:|---:|
| as committed | 1,246 | 99 | 60 | 403 | |
| slot valid bits read as set, the 144 flip-flops gone | 626 | 101 | 60 | 259 | 620 |
| stage D places every LLID in level 0 | 1,021 | 72 | 45 | 401 | 225 |
| stage C shifts by a fixed 4 bits | 1,075 | 99 | 60 | 393 | 171 |
| take reads the slot heads at the insertion's address | 1,166 | 99 | 33 | 403 | 80 |
| link decoder left out | 1,225 | 99 | 60 | 400 | 21 |

The 144 valid flip-flops cost half of the calendar. Each needs its own set and
clear decode of the insertion and take slots, and both slot addresses read
them through a 144-to-1 multiplexer. The distance and slot choice of stage D
come next. Its 27-bit signed distance and the two 17-bit release differences
are each compared with a constant, and the level 2 head bank that it feeds
is counted in the same row. The variable shift of stage C and its rounding
mask take 171 LUT4, and the second read port of the slot heads 80 LUT4 and
27 DPR16X4. The remaining 129 LUT4 are stages A and B, the insertion queue,
the release engine and the count. The link code costs little.

The calendar is therefore not cut yet, and it is still about 850 LUT4 above
the 400 at which it would leave the rest of the growth room. The cuts these
figures point to are, in order of size:

- Keep each slot's valid bit in the distributed RAM beside its head, and
  clear the 144 words in order, one a cycle, at the start of a flush, with
  insertions and the engine held until the sweep ends. The grant side's
  flush scan alone takes 1,032 cycles, so the sweep ends inside the flush,
  which still has to be checked for an allocator reset.
- Store each slot head as its encoded link word (16 bits), so an insertion
  writes the word read from the slot straight into the link RAM without an
  encoder on the path.
- Read the slot heads on one port at an address registered a cycle earlier,
  shared by the take, the insertion and the sweep, which also removes the
  two chained DPR reads of the insertion path.
- Form `k` as `((S x m - 1) >> (L + 4)) + 1`, with the +1 folded into stage
  D's tick difference, so the rounding mask goes. Because `L` is 1 to 21, the
  shift needs only 18 bits of result and a flag for a wait beyond the span.
- Compare stage D's distance with its constants on the high bits only, and
  test level 1 on the 10-bit difference of tick bits 16:7.

None of these was built. The link scrub and the walk that holds back the
release of a lost word are not built either, and neither is the timing work
on the walk and insertion paths. Because the release must wait for the
syndrome, the walk needs a registered syndrome stage and a small release
buffer between the walk and the ring tail, so that the decoder stays off the
path from the scheduler's `release_taken` back to the link RAM's address.

## A restamp sweep outside the pass

The sweep needs a restamp that takes no S0 cycle. The *Specification*
(Restamp outside the pass) now describes one, and the RTL is not built yet.
The grant pipeline on 8822a75 is unchanged, so the grant unit case sweep stays
a known miss with its longest gap of 17,088 cycles.

The sweep borrows the bucket table's ports from passes that hold them without
using them. Cycles without a pass lend them, as before. Merge slots lend them
once they take no refill, because they grant nothing. A pass right behind its
own LLID already takes its level and stamp from S3, so its raw read and the
write of the pass ahead of it are not needed.

A probe bound into grant_pipe (not committed) counted the lent cycles of
8822a75 in a Verilator build at `-O0`, seed 1:

```
backlog1:  lent: 30437 of 30446 cycles (empty 46, merge 1, behind 30390), longest run without 1
backlog64: lent: 6819 of 40312 cycles (empty 1209, merge 5604, behind 6), longest run without 11
```

One lent cycle a turn of 8 is needed, and backlog64 gives 1.35. Its offers
fill 83 % of the cycles, more than the three in four that the *Specification*
(Chase) states, which was left as it is. The probe build reported backlog1 as
failing on "offer read weight 2, expected 507" at its first periods, while its
rate matched (41.61 M/s). No RTL was changed, and the cause was not looked
into.

The index comes from the weight table's second port, and the rate and burst
from a second read port of the profile table. The sweep writes only buckets
whose delta has reached 384 ticks. Because the level's low 10 bits stay in the
dequeue entry, it adds the refill rounded down to a quarter quantum.

| Figure | Forced restamp offers | Restamp outside the pass |
|---|---:|---:|
| S0 cycles taken from a full backlog | one in 8 | none |
| lent cycles a turn, backlog64 | not used | 1.35 measured |
| sweep period | 8,192 cycles | 8,192 cycles |
| latest visit without a pass | 8,698 cycles measured | 718 ticks, 17,645 cycles derived |
| clamp | 768 ticks, 18,874 cycles | 768 ticks, 18,874 cycles |
| credit lost per write | none | under a quarter quantum |

The figures on the right are derived, not measured. Three points are open:

- Rates of *R* 1 and 2 (47.7 and 95.4 kb/s) refill less than a quarter quantum
  in 384 ticks, so the rounded refill is zero. Such an LLID reaches the clamp
  when no pass visits it. A whole level in the bucket word would need a third
  EBR a slice, and the device's 208 EBR are all used.
- Merge slots no longer refill, and a pass right behind its own LLID takes its
  burst from the pass ahead. Both change the grant pipeline's forwarding and
  need the grant unit suite and the shaping scenarios run again.
- The size estimate of about 250 LUT4 and 40 TRELLIS_DPR16X4 a slice has not
  been synthesized, and the allocator and scheduler are already about 1,490
  LUT4 a slice over the budget.

The *Specification* (Restamp sweep) gives the clamp as 18,872 cycles, while
768 ticks of 24.576 cycles are 18,874 cycles. The difference changes no
conclusion and was left as it is.

## Size of the grant pipeline's bucket logic

The grant pipeline was synthesized with its submodules, read with
`read_slang --keep-hierarchy` and mapped with `synth_ecp5 -nowidelut -noflatten`
(top `grant_pipe`, `rtl/common` and `rtl/alloc` sources), on the release 1.0
grant pipeline of da2376e, on 8822a75 and after the cut below. The cells
local to the `grant_pipe` module hold the refill, the bucket sums and flags,
parking, the restamp sweep, the read-back and their stage registers:

| RTL | grant_pipe LUT4 | CCU2C | FF | whole unit LUT4 | CCU2C |
|---|---:|---:|---:|---:|---:|
| da2376e release 1.0 | 1,982 | 199 | 1,148 | 6,217 | 531 |
| 8822a75 shaping | 2,799 | 398 | 1,696 | 8,600 | 832 |
| shared level sums | 2,656 | 361 | 1,696 | 8,484 | 795 |

On 8822a75 the other shaping modules take 170 LUT4 and 56 DPR16X4 (profile
table), 83 LUT4 and 3 CCU2C (bucket word check), 35 LUT4 (bucket word code)
and 1,242 LUT4 with 99 CCU2C (calendar).

S2 formed the levels after zero, one and two grants and the compare with the
burst twice, once on the pass's own total and once on the level of the pass
just ahead, and picked one set afterwards. The level is now picked ahead of
the sums, so one set of adders serves both. The result is the same word, so
the specification is unchanged. The cut saves 143 LUT4 and 37 CCU2C. The
grant unit suite passes 21 of 21 (sweep failing as its known miss, longest
gap 17,088 cycles) and the scrub suite 18 of 18, with the same figures as
before.

The grant unit was not timed out of context after this cut, so the effect
of the mux ahead of the carry chains on the 85.88 MHz is not known. The
other cuts (sums narrowed to the level's range, the read-back sharing the
pass's datapath, the stage registers, the profile table's read port) were
not tried.

## Cutting the grant pipeline's bucket logic

Four cuts were made to the bucket datapath of S2 and S3, each exact, so every
flag and level is the same word as before. They were measured as in the
section above, from the top of the worktree:

```
TMPDIR=/tmp yosys -p "read_slang -D SYNTHESIS --keep-hierarchy --top grant_pipe \
  rtl/common/olt_pkg.sv rtl/common/async_fifo.sv rtl/common/reset_sync.sv rtl/common/sdp_ram.sv \
  rtl/common/secded_dec.sv rtl/common/secded_enc.sv rtl/common/sync_bit.sv rtl/common/tdp_ram.sv \
  rtl/alloc/*.sv; synth_ecp5 -nowidelut -noflatten -top grant_pipe; stat"
```

| RTL | grant_pipe LUT4 | CCU2C | FF | whole unit LUT4 | CCU2C |
|---|---:|---:|---:|---:|---:|
| 5d74452 start | 2,656 | 361 | 1,696 | 8,484 | 795 |
| 82a7160 whole quanta only | 2,541 | 335 | 1,696 | 8,356 | 769 |
| 20f6f02 cap before the quanta | 2,546 | 321 | 1,696 | 8,351 | 755 |
| 76496eb level set at S3 | 2,524 | 321 | 1,657 | 8,333 | 755 |
| 63b210a pair of quanta | 2,512 | 322 | 1,657 | 8,309 | 756 |

The profile table (170 LUT4, 56 DPR16X4), the bucket word check (83 LUT4) and
code (35 LUT4) and the calendar are the same at every commit. The chase, whose
RTL did not change, maps to between 2,940 and 2,971 LUT4 in these runs, so a
difference of about 30 LUT4 between two rows is within the spread of ABC.

The first cut takes the S2 sums on the whole quanta only. The quanta taken
have no fraction, so the 12 fraction bits of the level pass straight through,
and sums with a zero word become plain subtractions instead of a row of full
adders. The second cut caps the level at the burst first and subtracts the
quanta from the capped level, because `min(B, T) - q` needs one sum and its
sign also gives *above after both*. The three burst sums go, and the burst
less one, which S1 already forms for an unwritten bucket, is carried to S2
in place of the burst. This puts the burst compare and the subtraction in
series, which the timing run below covers, and the *Specification*
(Conformance) now says so. The read limit in S3 now takes the
compare of the level with the cached head that S2 already forms for the pass
right behind. On its own that cut gave 13 LUT4 more and 7 CCU2C fewer, which is
within the spread. The S2 block taken out into a module of its own (not
committed) maps to 355 LUT4 and 114 CCU2C as it was at the start, 238 and 96
after the first cut and 197 and 68 after the second.

The third cut writes the unshaped level as the reset value of the S3 level
register and takes the level's low 10 bits of the written entry and the
read-back level, stamp and LLID from the S3 bucket registers. A read-back
grants nothing, so S3 holds the bucket it reports. The last cut subtracts
the pair of quanta that the grant statistics already sum.

The levels after the grants are 18 bits wide. The burst can be 32,768 quanta
(*Register map*, PROFILE_BURST), so a level needs 17 integer bits and a sign,
and the level as stored was not narrowed. The bucket assertions in S2 compare
every flag and level with 64-bit integer arithmetic, so a sum that wrapped would
fail them.

### Tests

Each commit ran `tb/unit/grant/run.sh` and `tb/unit/scrub/run.sh` at seed 1.
Both suites print the same lines as on 5d74452, and every scenario log is the
same apart from the Verilator lines of wall-clock and CPU time.

| Suite | 5d74452 to 63b210a |
|---|---|
| grant unit suite | 21 passed, 0 failed, sweep failing as its known miss with its longest gap of 17,088 cycles |
| scrub unit suite | 18 passed, 0 failed |

The top-level CI set and the shaping scenarios were not run.

### Out-of-context timing

The grant unit with its chase was timed on 63b210a with the command at the
top of this record, seed 1, against 100 MHz. It maps to 7,929 LUT4, 709 CCU2C,
180 DPR16X4, 2,959 flip-flops and 11 DP16KD, and reaches 87.31 MHz. The worst
path is the calendar's link walk, from the link RAM through `walk_have` and
`drain_again` into `engine` (11.45 ns), so no bucket path of the grant
pipeline is the worst:

```
clk-to-q   4.26   4.26 u_calendar.u_links.memory.0.0.DOB2
logic      0.18   7.84 u_calendar.walk_have_LUT4_C_1.F
logic      0.18  10.37 u_calendar.drain_again_LUT4_C_Z_LUT4_Z.F
setup      0.00  11.45 u_calendar.engine_TRELLIS_FF_Q.DI
```

The starting point was not timed, so this run gives no figure for the grant
pipeline's own paths before and after the cuts.

### What is left

The cuts take 144 LUT4 and 39 CCU2C from the cells local to `grant_pipe` and
175 LUT4 and 39 CCU2C from the whole unit, well short of the 400 LUT4 aimed at.
Most of the growth that remains is the bucket datapath itself, about 300 LUT4
by a copy of 76496eb whose S2 flags and levels were tied to constants. These were tried
and not kept:

- Storing the profile table's rate, mantissa and burst without the top bits
  that their ranges fix fits the table into 13 columns instead of 14. It saves
  4 DPR16X4 and no LUT4, and the grant and profile testbenches write the table
  by its stored layout.
- Keeping the S1 sum in 29 bits and a flag for a sum past any burst gave 4
  LUT4 fewer in the S2 extract.
- Choosing the level or the sum in S1 removes one compare and the S2 level
  register, but puts a multiplexer after the S1 carry chain for about the same
  LUT4.

## The calendar rebuilt

The calendar was rebuilt on the cuts listed under *Where the calendar's LUT4
go* (3e54fd4). Synthesized alone with the same command as there:

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|---:|---:|
| 1c6dc94 | 1,246 | 99 | 60 | 403 | 1 | 1 |
| 3e54fd4 | 667 | 70 | 36 | 416 | 1 | 1 |

- The slot heads and their valid bits share one distributed RAM of 144 x 11
  bits with a single address, registered a cycle ahead, for the insertion, the
  take and the clear. The 144 valid flip-flops, their decoders and the second
  read port are gone. A flush or a reset clears the slots in order, one a
  cycle, and insertions wait in the queue meanwhile.
- Without `ram_style = "distributed"` yosys merged the registered address into
  the read port and mapped the slots to a DP16KD, which the device does not
  have to spare.
- k is the floor of the product plus one, so stage C shifts and needs no
  rounding adder. Stage D adds the stamp, extended to a full tick in stage C,
  and k.
- The oldest insertion is held in registers and placed against the engine's
  own tick in the cycle before its slot is written. The engine takes a slot
  only after its tick has reached the slot's release. Before, the slot was
  chosen against real time several cycles ahead of the write, so an insertion
  due in the next tick could land in a level 0 slot that the engine had just
  taken and wait a whole turn of 128 ticks.
- A walked LLID goes to a release queue of four only after its own link word
  has been checked, so an LLID whose word is lost is not released.
- The scrub reads every link word, in a cycle the walk leaves free or by force
  after 16 cycles. A correctable word is written back unless an insertion has
  rewritten it since the read, and an uncorrectable one is written as a zero
  word and flushes the slice.

The first top-level build of the new calendar failed shape_parked with 27
LLIDs listed and 7,230 parks: an LLID due beyond the span carries no valid due
tick, and its placement still tested that tick for a release at once, so it
came back at once and parked again. The release at once now excludes it.
shape_ecc failed too. It planted 40 single-bit errors among the 32 link words
of a port, so some word took two, and the scrub, which now reads every link
word, found it uncorrectable and flushed the slice. The scenario now upsets
each link word once.

| Run, seed 1 | Result |
|---|---|
| `tb/unit/grant/run.sh` on 3e54fd4 | 21 passed, sweep failing as its known miss (longest gap 17,088 cycles); the shape case's four LLIDs at 0.030, 0.070, 0.150 and 0.300 of their rates, 995 to 1,092 quanta under the bound, 3,007 parks |
| `tb/unit/scrub/run.sh` | 18 passed |
| `tb/unit/replay/run.sh` | 85 passed |
| top level at `-O0` with `--assert`: shape_alone, shape_fast, shape_slow, shape_idle, shape_mix, shape_flush, shape_ecc | passed |
| shape_parked, same build | 990 LLIDs listed and 992 parks; missed the old release allowance of 89.3 us, which the testbench no longer uses (run record *Shaping testbench first runs*, shape_parked after the profile write) |

The grant and scrub suites ran before the release at once was restricted to
LLIDs inside the span, and the top-level scenarios after it.

### Budget and fit

`flow/unit_budget.sh 3e54fd4`, before the bucket logic cuts above were merged:

| Slice 0 | 0645d56 | 3e54fd4 | Release 1.0 | Limit |
|---|---:|---:|---:|---:|
| allocator and scheduler, LUT4 | 11,316 | 10,531 | 8,933 | 9,826 |
| growth | 26.7 % | 17.9 % | | 10 % |
| grant pipeline with calendar, profile table and bucket code, LUT4 | | 4,867 | | |

The whole design maps to 66,594 LUT4, 6,015 CCU2C, 1,137 DPR16X4 and 35,351
flip-flops in the flat synthesis. `make synth pnr SEED=1` on 270715b packs
87,776 TRELLIS_COMB of 83,640 (104.9 %), against 74,667 (89.3 %) for release
1.0 on da2376e, and the static placer stops:

```
Info:         TRELLIS_COMB:   87776/  83640   104%
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

The shaping line therefore still does not fit the device. Release 1.0 leaves
8,973 TRELLIS_COMB free, and shaping takes about 13,100.

### Grant unit out of context with the rebuilt calendar

The grant unit with its chase was timed on d8d41be with the command at the top
of this record, seed 1, against 100 MHz. It reaches 86.57 MHz. The calendar is
no longer on the worst path, which runs from the stored entry through the
compare of the level ahead with the head's quanta, the merge and park
decisions of S2, into `s3_stored` (11.55 ns):

```
logic      0.33   3.27 s3_bucket_above_..._CCU2C_S0$CCU2_COMB0.F
logic      0.18   4.97 s2_positive_LUT4_B_Z_LUT4_Z_B_LUT4_A_Z_LUT4_Z_1.F
logic      0.18   8.63 s2_merge_LUT4_C_Z_LUT4_Z.F
logic      0.18  10.69 park_now_LUT4_Z.F
setup      0.00  11.55 s3_stored_TRELLIS_FF_Q_26.DI
```

The park decision sits behind the bucket flags and the merge in S2. Taking it
from the flags of S2 alone, ahead of the merge, is the next step and is not
built.

### Two steps on the grant unit's timing

Two changes were timed with the same command on seed 1, each with the grant
unit suite printing the same lines as on d8d41be:

| RTL | Change | MHz | Worst path |
|---|---|---:|---|
| d8d41be | | 86.57 | level compare, merge and park decision in S2 into `s3_stored` (11.55 ns) |
| ebc8068 | park decision formed for each grant count and picked by the count | 86.72 | calendar walk: link RAM, link decoder, `lost_found`, release queue count (11.53 ns) |
| 093c614 | release queue occupancy as a run of ones, list count a cycle later | 81.95 | calendar walk: link RAM, link decoder, `lost_found` into `walking` (12.20 ns) |

The park decision left the worst path, and the calendar's walk came back. The
link RAM's output arrives 4.26 ns after the clock, because its read has no
output register, and the syndrome then takes three or four LUT levels before
any decision on the word. Taking the release queue's count off the syndrome
did not help: the next path is the same syndrome into the walk's state, and
the figure moved by less than the spread between seeds. The step left is to
check the link word a cycle after it arrives, from a register, while the raw
next LLID still goes straight back to the read address, and to drop the reads
issued behind a word that turns out to need correction. It is not built.

### Synthesis settings

The flow's `synth_ecp5 -nowidelut` was compared with two other settings on the
RTL of 21d0712 (flat design, same sources):

| Setting | LUT4 | CCU2C | PFUMX | L6MUX21 |
|---|---:|---:|---:|---:|
| `-nowidelut` (flow) | 65,946 | 5,875 | | |
| `-nowidelut -abc9` | 65,946 | 5,875 | | |
| without `-nowidelut` | 67,378 | 5,843 | 9,552 | 587 |

This yosys already maps with abc9, and wide LUTs add LUT4 cells. Neither
setting gives room.

### Placement after the cuts outside the allocator

With the statistics and register block cuts of the run record *Room outside
the allocator* merged (f971247), `make synth pnr SEED=1` maps the flat design
to 63,485 LUT4, 5,854 CCU2C and 1,157 DPR16X4, and packs 85,381 TRELLIS_COMB
of 83,640 (102.1 %, against 87,776 on 270715b). The run was stopped after
packing, since the placer needs the design to fit. About 1,750 more sites are
needed to fit at all, and release 1.0's 89 % would need about 11,000.

### The link check a cycle after the read

On 093c614 the grant unit's worst path ran from the link RAM, whose read has
no output register and arrives 4.26 ns after the clock, through the link
decoder's syndrome into the walk's state. The calendar now registers the link
word and checks it in the next cycle. The raw next LLID still goes straight
back to the read address, so the walk keeps one LLID a cycle, and the RAM's
output drives only that address, the wait register and the check register.

- When the check finds a word correctable or uncorrectable, the two reads
  issued behind it are dropped. The walk then reads the corrected next LLID,
  or ends on an uncorrectable word, which is zeroed and flushes the slice as
  before. A walked LLID is released after its check, one cycle later than
  before, and the link ECC report and its flush come one cycle later too.
- The release queue stays at four entries, and the walk reads only while it
  holds at most one LLID, since three words can now be in flight.
- The walk ends on the check of its last word. To keep a list at its LLIDs
  plus two cycles, the engine takes the next slot while a walk runs and holds
  its head until the walk ends. The drain bound was derived again in the
  specification (2,535 cycles, inside the interface's 2,600).
- The scrub's write-back also skips a word whose LLID an insertion wrote in
  the cycle between the read and the check.

The grant unit was timed with the command at the top of this record on
cc4a943, seeds 1 to 3 side by side, and on 1e7fdd3 (the RTL of 093c614) for
seeds 2 and 3. The row of 093c614 is the one under *Two steps on the grant
unit's timing*. The calendar has left the worst path on every seed, and the
worst path is now the grant decision of S2 (the level
compare, the merge, `granted` and channel 1's grant) into `s3_stored` or
`outcome`. Seed 1:

```
clk-to-q   0.40   0.40 s2_head_quanta_TRELLIS_FF_Q_3.Q
logic      0.18   4.49 s2_covers_LUT4_B_Z_LUT4_D_Z_LUT4_Z.F
logic      0.18   6.00 granted_LUT4_Z_D_LUT4_Z.F
logic      0.18   8.41 u_channel_1.grant_LUT4_Z.F
logic      0.18  10.37 s2_forwarded_bad_LUT4_C_..._LUT4_Z.F
setup      0.00  10.97 s3_stored_TRELLIS_FF_Q_59.DI
```

| RTL | Seed | MHz | Worst path |
|---|---:|---:|---|
| 093c614 | 1 | 81.95 | link RAM, link decoder, `lost_found` into `walking` (12.20 ns) |
| 1e7fdd3 | 2 | 81.31 | `s3_stored`, bucket flags, `enabled`, `granted`, chase `seen` into `s3_stored` (12.30 ns) |
| 1e7fdd3 | 3 | 82.75 | link RAM, link decoder, `lost_found`, `walking` into `walk_llid` (12.08 ns) |
| cc4a943 | 1 | 91.13 | `s2_head_quanta`, merge, `granted`, channel 1 grant, `s2_forwarded_bad` into `s3_stored` (10.97 ns) |
| cc4a943 | 2 | 90.61 | `s3_stored`, merge, `granted`, merge into `outcome` (11.04 ns) |
| cc4a943 | 3 | 88.20 | `s3_stored`, merge, `granted`, channel 1 grant, `s2_forwarded_bad` into `s3_stored` (11.34 ns) |

The calendar alone, timed with the same script on seed 1
(`flow/ooc/run_ooc.sh calendar clk 100 rtl/common/secded_enc.sv
rtl/common/secded_dec.sv rtl/common/sdp_ram.sv rtl/alloc/calendar.sv`), went
from 86.81 MHz on 1e7fdd3, whose RTL matches 093c614 (link RAM, decoder and
release queue into `walk_llid`, 11.52 ns), to 121.68 MHz. Its worst path is
now the slot heads' read into the link encoder and the RAM's write data
(8.22 ns).

Synthesized alone with the command under *Where the calendar's LUT4 go*:

| RTL | LUT4 | CCU2C | DPR16X4 | FF |
|---|---:|---:|---:|---:|
| 1e7fdd3 | 682 | 70 | 36 | 418 |
| cc4a943 | 721 | 70 | 36 | 458 |

The check register, the held head and the hit compare for the scrub cost 39
LUT4 and 40 flip-flops. The grant unit's synthesis in the timing run grows
from 7,444 to 7,505 LUT4 and from 2,974 to 3,014 flip-flops.

| Run on cc4a943 | Result |
|---|---|
| `TB_JOBS=4 tb/unit/grant/run.sh` | 21 passed, sweep, shape-tight and checker-corrupt failing as expected, as on 1e7fdd3 |
| `tb/unit/scrub/run.sh` | 18 passed, output unchanged |
| `tb/unit/replay/run.sh` | 85 passed |
| `TB_BUILD=build/tb TB_JOBS=3 TB_BUILD_JOBS=4 tb/top/run.sh shape_parked shape_alone shape_ecc` | 3 passed, the last of port 2's 990 parked LLIDs back on the ring 1,139 cycles after the profile write |

The grant suite prints the same lines as on 1e7fdd3 except in shape,
shape-alone and shape-tight, whose releases now land one or two cycles
later. In shape the parks fall from 3,007 to 2,911, the rates stay at 0.030,
0.070, 0.150 and 0.300, and the closest approach to the bound moves from 995
to 1,092 quanta under it to 995 to 1,098 (993 to 994 in shape-alone). The
store traffic of that run shifts with the offers (2,088 reads retried of
21,002, against 2,066 of 20,951). shape-tight still fails as planted.

The planted faults F014 and F018 follow their rewritten lines (match 0.92).
`TB_JOBS=3 TB_BUILD_JOBS=4 python3 flow/faults/run.py --ids F016,F018 --jobs 1`
on the same RTL catches both, after a baseline of the three shaping scenarios
that passes. F014 was not run, and the rest of the planted-fault stage was not
run either.

The grant suite had no link word errors when this was run, so the dropped
reads were covered only by shape_ecc at the top level. Its calendar scenario
(b1738b1, with the report latency of 09bae9b) now plants them too. The timing of the whole slice and the
placement of the whole design were not run.

## The restamp sweep on lent merge slots

The sweep took only cycles without an offer or a merge request, and a turn
that found none was lost, so the grant unit case sweep (64 LLIDs backlogged,
40 M/s arriving) left an LLID up to 17,088 cycles without a visit. The
separate sweep datapath of the earlier design was estimated at about 250 LUT4
a slice, so it was not built. The sweep now counts the turns it owes, up to
15, and once two are owed a merge slot lends it the bucket path: the bucket
read and the weight read in P, the profile read, the multipliers, the check,
sum and cap, and the bucket write in S3 (09d131a for the *Specification*,
Restamp sweep and Restamp on a lent slot, and bc727db for the RTL). The
merge keeps its own dequeue entry and leaves its LLID's bucket alone. The
sweep adds the refill rounded down to a quarter quantum and writes only a
clean word whose delta has reached 384 ticks. It drops the write when a pass
of that LLID writes the word between its read and its write, which four
compares find in S1. Bucket forwarding skips lent slots in S3 and S4, and a
pass right behind a lent slot of its own LLID keeps its own bucket and
compares it with the head that the slot wrote.

A pass whose bucket read lands in the cycle of a sweep write to that LLID
takes the sweep's word from S5 (87f7678), because a read and a write of one
address on the RAM's two ports are not relied on. S5 then carries the LLID
whose bucket was written, so one compare serves both kinds of write
(8d9d46a).

The case sweep now passes. It also reads every bucket word each 16 cycles
from period 20,000 and fails a stamp 768 ticks old (8f6ae29). A copy of the
RTL whose lent slots never write fails that check at 780 to 792 ticks. Seed
1, `TB_JOBS=4 tb/unit/grant/run.sh` prints the same lines on 8f6ae29, 87f7678
and 8d9d46a:

```
sweep: 5038 restamps, longest gap 8200 cycles of 8720
sweep: 1412 on lent merge slots, 320 bucket words written by them
sweep: oldest stored stamp 667 ticks of 768
21 passed, 0 failed
```

The other cases print the same rates as on 1e7fdd3. In shape the parks went
from 3,007 to 2,995 and the closest approach to the bound moved by up to 2
quanta, and in ecc the channel alternations went from 4,229 to 4,235.
`tb/unit/scrub/run.sh` passed 18 of 18 on each of the three commits. So did
the four top-level shaping scenarios, built with `TB_BUILD=build/tb TB_JOBS=3
TB_BUILD_JOBS=4 tb/top/run.sh shape_slow shape_idle shape_mix shape_parked`,
and every port reported LATE_RESTAMPS 0. On 8d9d46a:

```
[2307776.4 ns] port 2 shaping: PARKS 992, RELEASES 992, LATE_RESTAMPS 0, INDEX_ERRORS 0, listed 0, grants checked 10359
4 passed, 0 failed, 0 known misses
```

The grant unit was synthesized with the command under *Cutting the grant
pipeline's bucket logic*, and flat with the synthesis step of
`flow/ooc/run_ooc.sh`:

| RTL | grant_pipe LUT4 | CCU2C | FF | whole unit LUT4 | CCU2C | flat LUT4 | flat CCU2C |
|---|---:|---:|---:|---:|---:|---:|---:|
| 1e7fdd3 | 2,492 | 322 | 1,657 | 7,684 | 727 | 7,444 | 680 |
| bc727db | 2,637 | 328 | 1,731 | 7,835 | 733 | 7,599 | 692 |
| 87f7678 | 2,693 | 328 | 1,753 | 7,876 | 733 | 7,679 | 686 |
| 8d9d46a | 2,651 | 328 | 1,741 | 7,802 | 733 | 7,686 | 686 |

The sweep adds between 118 and 242 LUT4 a slice by these runs, well over the
60 aimed at, and no DPR16X4 or MULT18X18D. The spread between two ABC runs of
one design is about 30 LUT4. Copies of bc727db with one part removed (not
committed) put about 46 LUT4 in the muxes that keep the merge's LLID and its
level's low bits apart from the sweep's, and 6 CCU2C in the compare behind a
lent slot. Taking that compare from the capped level instead saves 19 LUT4
and 6 CCU2C, but puts two carry chains ahead of channel 1's decision, so it
was not kept and not timed.

`OOC_SEED=1 flow/ooc/run_ooc.sh grant_pipe clk 100 ...` (the command at the top
of this record) reaches 85.95 MHz on 8f6ae29, 88.47 MHz on 87f7678 and
84.90 MHz on 8d9d46a. In all three the worst path is the calendar's walk,
not the sweep. On 8d9d46a:

```
clk-to-q  4.26  4.26 Source u_calendar.u_links.memory.0.0.DOB8
logic     0.18  8.72 Source u_calendar.lost_found_LUT4_Z_D_LUT4_Z.F
setup     0.00 11.78 Source u_calendar.walk_llid_TRELLIS_FF_Q_8.CE
```

By `flow/ooc/lut_depth.py` on the flat netlists of 1e7fdd3 and 8d9d46a, the
LUT levels into `s3_stored` (11) and `s3_level` (10) are unchanged, the
channels went from 9 to 8 and `s0_side_llid` from 4 to 6, and the sweep's
write flag takes 8.

What is left:

- An LLID alone on the ring and backlogged still starves the sweep. A copy of
  the case's check run on backlog1 of bc727db counted 21 visits in 30,442
  cycles (not committed), while backlog16 and shape kept their longest gaps at
  8,202 and 8,203 cycles. The passes right behind their own leave the bucket
  read unused, but the scheduler's weight read serves the offer, so the sweep
  has no profile index in those cycles. Only a change in the scheduler can
  lend them.
- A lent write drops up to a quarter quantum, which is 1 % of the rate below
  *R* of 267 (12.7 Mb/s) for an LLID that no pass refills for 384 ticks.
  *R* of 1 and 2 gain nothing from a lent write.
- The *Interface* table of requests that meet has no row for a lent restamp
  and a pass of one LLID, whose outcome the *Specification* (Restamp on a lent
  slot) states. The grant-pipeline model has no restamp sweep, and no model
  run, other seed, other top-level scenario or `flow/unit_budget.sh` was run.

## First placement and routing of the shaping design

With the carry-chain map and trim of *Room outside the allocator* (Carry
chains), the netlist of fd0a113 packs 82,601 TRELLIS_COMB of 83,640 (98.8 %)
and nextpnr places and routes it. `flow/pnr.sh 1` (the steps of `make pnr
SEED=1`) took 1,063 s to place and about 2,900 s to route on a machine that
other runs shared. Every clock but `alloc_clk` is met, hold too, and every
crossing is bounded:

| Clock | Target MHz | Achieved MHz |
|---|---:|---:|
| `alloc_clk` | 75.00 | 66.84 (missed) |
| `ctrl_clk` | 50.00 | 142.67 |
| `qspi_sck` | 25.00 | 160.51 |
| `rx_clk_l`, `rx_clk_r` | 150.01 | 190.88, 195.92 |
| `tx_clk_l`, `tx_clk_r` | 150.01 | 156.49, 188.01 |

```
alloc_clk path           ns     MHz slack ns  endpoint
g_port[0]             14.87   67.24    -1.54  g_port[0].u_slice.u_grant.u_chase.merge_llid_TRELLIS_FF_Q.DI
g_port[1]             14.96   66.84    -1.63  g_port[1].u_slice.u_grant.u_chase.merge_llid_TRELLIS_FF_Q_2.DI
g_port[2]             14.62   68.40    -1.29  g_port[2].u_slice.u_grant.s3_stored_TRELLIS_FF_Q_10.DI
g_port[3]             14.24   70.20    -0.91  g_port[3].u_slice.u_store.u_free_list.starving_fetch_TRELLIS_FF_Q.DI
hold: 0 violation(s) after routing
cdc: 2973 arcs, 26 crossings, 0 failure(s)
```

The worst path runs from the scheduler's queue count through the merge pick
of port 1's chase, 17 LUT levels with 3.06 ns of logic and 11.51 ns of
routing. Routing takes over three quarters of the path, against about half on
the release routes, because almost every logic site is used and nets detour
around full tiles. The grant unit alone reached 88 to 91 MHz on cc4a943, so
the slice loses about a quarter of its speed on the full device, where
release 1.0 lost a fifth. Closing `alloc_clk` therefore needs both a faster
grant unit and more free sites. The placement is
`runs/pnr_fd0a113_seed1_placement.png`. Seeds 2 to 4 were not run.

## The grant decision of S2 at 100 MHz

The grant unit was timed on bf9a760, the merge of the restamp sweep, with the
command at the top of this record and `OOC_SEED` set to 1, 2 and 3. Each seed
ran in its own copy of the tree on its own core. It reaches 87.33, 93.85 and
89.09 MHz. On seeds 2 and 3 the worst path is the S2 grant decision, and it now
starts at the bucket compare of a pass right behind a lent slot of its own
LLID. That compare took the head through the forwarding mux and the level
through the trust mux, so its carry chain waited for both. The lent-slot
select, the grant count and the dequeue count followed it into `s3_stored`
(seed 3):

```
clk-to-q   0.40   0.40 s3_stored_TRELLIS_FF_Q_84.Q
logic      0.18   1.90 head_quanta_LUT4_Z_8.F
logic      0.33   4.13 end of the compare's carry chain
logic      0.18   5.26 s2_lent_ahead_LUT4_B_Z_LUT4_D.F
logic      0.18   7.48 granted_LUT4_Z.F
setup      0.00  11.22 s3_stored_TRELLIS_FF_Q_65.DI (deq_cnt)
```

On seed 1 the worst path is the write-back's code. The node pick of S3 goes
through the entry encoder, whose overall parity is taken over the Hamming bits
after they are formed, into the dequeue RAM's top data bit (11.45 ns, ten LUT
levels).

Three changes were timed the same way. Each keeps every grant, park, outcome
and write-back, in the same cycle, and only moves where a value is selected.

| RTL | Change | Seed 1 | Seed 2 | Seed 3 | Worst path of the slowest seed |
|---|---|---:|---:|---:|---|
| bf9a760 | | 87.33 | 93.85 | 89.09 | S3 node pick and entry code into the dequeue RAM (11.45 ns) |
| 1344c33 | S1 registers the trusted sum or the level, and S2 compares it with both heads | 87.91 | 91.29 | 93.72 | chase lookup, grant count and `outcome_next` into `outcome` (11.37 ns) |
| e721a74 | outcome formed for each grant count, chain position picked in S3 | 87.54 | 91.42 | 92.83 | S1 fresh check, level sum and the trust select into `s2_own` (11.42 ns) |
| 8a19137 | trust select back in S2, sum and level each compared with both heads | 88.04 | 95.86 | 92.61 | S1 forwarding compares, fresh check and level sum into `s2_total` (11.36 ns) |

With the trust select in S1 (1344c33), every bucket compare of S2 starts at a
register, and the three chains of the pass's own level became two. The grant
count then reached `outcome` through the chase lookup's `look_held` and
`context_free` terms on seed 1, and on seed 2 the lookup reached the chain
position of `s3_stored` through the merge, the count and the event mux
(10.95 ns).

e721a74 forms the outcome for each grant count and picks it by the count, as
the park decision already was, and picks `chain_node` and `next_valid` in S3
from a register for each count, as the cached nodes already were. Both paths
left the worst ones. The S1 select, however, sits after the 32-bit level sum,
which already ended near 10.4 ns, and it became the worst path on seeds 1 and
3.

8a19137 returns the select to S2. S2 compares the sum and the level each with
the head of S2 and the head written by S3, four chains on registers, and picks
by the trust flag and the lent-slot flag, which are registers too. The S2 grant
decision is off the worst path on every seed:

```
clk-to-q   0.40   0.40 s1_llid_TRELLIS_FF_Q_9.Q
logic      0.18   5.09 s5_valid_LUT4_C_Z_LUT4_D_Z_LUT4_D_Z_LUT4_Z.F
logic      0.18   7.12 s1_full_LUT4_Z.F
logic      0.18   9.05 s1_total_CCU2C_S1_14_B1_LUT4_Z.F
setup      0.00  11.36 s2_total_TRELLIS_FF_Q_31.DI
```

The same S1 path is the worst on seed 2 (10.43 ns), and on seed 3 it is the
write-back code of bf9a760's seed 1 (10.80 ns).

### Area

From the synthesis step of the same runs (the whole grant unit, flat), and
the packed logic cells from nextpnr on seed 1:

| RTL | LUT4 | CCU2C | FF | TRELLIS_COMB |
|---|---:|---:|---:|---:|
| bf9a760 | 7,737 | 707 | 3,108 | 10,103 |
| 1344c33 | 7,632 | 701 | 3,079 | 9,986 |
| e721a74 | 7,679 | 701 | 3,118 | 10,033 |
| 8a19137 | 7,687 | 713 | 3,147 | 10,065 |

The kept result (8a19137) uses 50 fewer LUT4, 6 more CCU2C and 38 fewer logic
cells than bf9a760. The 39 flip-flops added hold the chain position and its
valid bit for each grant count. DP16KD (11), DPR16X4 (156) and MULT18X18D (3)
did not change.

### Tests

Run on 8a19137:

| Run | Result |
|---|---|
| `TB_JOBS=4 tb/unit/grant/run.sh` | 23 passed, 0 failed, every printed line as on bf9a760 |
| `tb/unit/scrub/run.sh` | 18 passed, output as on bf9a760 |
| `tb/unit/replay/run.sh` | 85 passed, output as on bf9a760 |
| `TB_BUILD=build/tb TB_JOBS=3 TB_BUILD_JOBS=4 tb/top/run.sh shape_alone shape_mix shape_ecc collide01` | 4 passed, 0 failed, 0 known misses, each summary line as on bf9a760 but for wall time |

The grant suite on 1344c33 and e721a74 also printed the same lines as on
bf9a760. The suite's sweep case still reports 5,038 restamps and a longest gap
of 8,200 cycles, and shape reports 2,954 parks and as many releases.

### What is left

100 MHz is not met. The best figure is 88.04 MHz on seed 1 of 8a19137, and
the three changes above were the attempts on this path. The next paths are
outside the S2 decision:

- S1 forwards the bucket and the entry's low level bits through the LLID
  compares and the fresh check, and only then starts the 32-bit level sum
  (11.36 ns). Taking the level's source as a registered select, or forming
  the sum for the raw and the forwarded level, would shorten it.
- The write-back code puts the entry's overall parity after its Hamming bits.
  Forming that parity directly from the data bits whose codeword position has
  an even number of ones would put it beside the Hamming bits. The encoder is
  shared by every SECDED word of the design, so it was not changed here.
- The merge of a chase return into the head quanta of `s3_stored` stays near
  11 ns (10.94 ns on seed 2 of e721a74).

The timing of the whole slice, the placement of the whole design, the
planted-fault stage, the models and `flow/unit_budget.sh` were not run.

## Four seeds of the integrated shaping line

`make pnr-seeds` on 5bb5851 (the carry map, the link check a cycle after the
read, the restamp sweep on lent merge slots and the grant unit checks of
F014 and F017, before the S2 changes above) packs 83,532 TRELLIS_COMB of
83,640 (99.9 %), 931 more than fd0a113, most of them the sweep. All four
seeds still place and route, with no hold violation and every crossing
bounded (26 crossings, 2,973 arcs), but none meets `alloc_clk`:

| Seed | `alloc_clk` MHz | Slowest slice | Other misses |
|---:|---:|---|---|
| 1 | 67.76 | port 0, chase merge pick into `merge_llid` (14.76 ns) | |
| 2 | 67.33 | port 2, chase merge pick into `merge_llid` (14.85 ns) | `rx_clk_l` 146.93, `tx_clk_l` 136.26 MHz of 150 |
| 3 | 68.17 | port 2, free list `starving_fetch` (14.67 ns) | |
| 4 | 68.50 | port 2, chase merge pick into `merge_llid` (14.60 ns) | |

On every seed the worst `alloc_clk` path has 15 or 16 LUT levels with 2.7 to
2.9 ns of logic and 11.3 to 11.8 ns of routing. Seed 2 also misses the left
side's link clocks on a transmit reset fanning out across the slice
(`tx_rst` into the record FIFO's pop, 3.20 ns of routing in its first step)
and in the receive aligner, which has not happened below 90 % on the main
branch. The design is therefore limited by the routing of a full device, and
`alloc_clk` cannot close without several thousand free sites. The placement
of seed 1 is `runs/pnr_5bb5851_seed1_placement.png`.

An overall parity taken straight from the data bits in `secded_enc`
(18222ae, proved equal by SAT at 8 to 54 data bits) was timed with the same
command on seed 1: 86.59 MHz and 7,723 LUT4, against 88.04 MHz and 7,687
LUT4 without it on 8a19137. The worst path went from the S1 forwarding to
`s2_total`, unchanged in kind, so the encoder was not limiting and the change
was reverted.

## The chase's return entries as rings in distributed RAM

The chase held its sixteen return entries (four contexts of four, each with
10 bits of quanta, a 12-bit node and the trusted flag) in flip-flops and
shifted a context's entries down on every take. Synthesized alone on the RTL
of 3d77ce7, with copies that remove or fix one structure as in *Where the
calendar's LUT4 go*:

```
TMPDIR=/tmp yosys -p "read_slang -D SYNTHESIS --top chase rtl/common/olt_pkg.sv \
  rtl/alloc/desc_store_fix.sv rtl/alloc/chase.sv; synth_ecp5 -nowidelut -top chase; stat"
```

| Copy of chase.sv at 3d77ce7 | LUT4 | CCU2C | FF | Cost of the structure (LUT4) |
|---|---:|---:|---:|---:|
| as committed | 2,968 | 12 | 647 | |
| entries not shifted on a take | 1,655 | 12 | 647 | 1,313 |
| look outputs read from fixed entries of context 0 | 2,138 | 12 | 647 | 830 |
| lookup without the offset of the take in flight (`taken_ahead` zero) | 2,392 | 12 | 647 | 576 |
| `look_link` always from the next entry | 2,891 | 12 | 647 | 77 |
| `merge_llid` always from context 0 | 2,959 | 12 | 647 | 9 |
| `rd_node` always from context 0 | 2,995 | 12 | 647 | -27 |

The shift takes 1,313 LUT4, because each of the 368 entry bits picks one of
up to four neighbours by the take, the taken context and the append. The
lookup's 16-to-1 reads of the two heads and the next node take 830, most of it
for the offset of the take in flight. The merge request and the read
arbitration cost almost nothing.

In f8a72b6 each context keeps its entries as a ring. A take moves a two-bit
head, and a landed descriptor is written once, at head plus count, which is
the same slot whatever is taken in that cycle. At most one descriptor lands a
cycle, because one read is in flight, so the entries fit distributed RAM with
a single write port. The quanta and trusted flag sit in one RAM of 16 x 11
bits, read at the two head positions, and the node in one of 16 x 12 bits,
read at those and at the position after them for `look_link`. yosys gives
each read a copy, 15 DPR16X4 in all. The head of the looked-up context is
registered with `look_index` from its next value, so each read address is
a register plus the take in flight.

| chase.sv | LUT4 | CCU2C | DPR16X4 | FF | Sites |
|---|---:|---:|---:|---:|---:|
| 3d77ce7 | 2,968 | 12 | 0 | 647 | 2,992 |
| ring in flip-flops (`ram_style = "logic"`), not kept | 1,531 | 12 | 0 | 655 | 1,555 |
| f8a72b6, ring in distributed RAM | 868 | 12 | 15 | 289 | 982 |

The chase is 2,010 sites smaller a slice, about 8,000 on the device.

### Port behaviour

Every port keeps its cycle behaviour, except that a look output at or past
`look_count` (quanta, node, trusted flag and link of a head that is not
offered) now carries another stale value. The grant pipeline takes at most
`look_count` descriptors in its refill, and a cache slot it leaves untaken is
written with its valid bit clear, so no such value reaches a grant.

The module of 3d77ce7, renamed, and the new one were built side by side in a
scratch Verilator 5.046 bench with `--assert`, outside the repository, and
driven with the same random stimulus from reset: six LLIDs over the four
contexts, store port B granting at random and returning one cycle after the
grant, or two with the port held, the returned node following `rd_follow`,
takes of up to two of what the lookup offered a cycle earlier, the look ahead
whenever S2 and S3 hold one LLID, merge slots taken at random, and credit
requests with limits 2 to 4 and 0 to 2 cached. Resets come about every
20,000 cycles and clears of up to 30 cycles about every 5,000. Every output
was compared every cycle, and the four look outputs of head j only while j
is below `look_count`.

| Seed | Cycles | Mismatching cycles | Head compares | Landings | Merges | Resets | Clears |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 | 3,000,000 | 0 | 2,347,737 | 1,044,897 | 492,059 | 142 | 616 |
| 2 | 3,000,000 | 0 | 2,352,128 | 1,045,038 | 492,957 | 133 | 539 |
| 3 | 3,000,000 | 0 | 2,351,042 | 1,046,365 | 492,623 | 139 | 600 |
| 4 | 3,000,000 | 0 | 2,353,342 | 1,047,670 | 495,071 | 173 | 634 |
| 5 | 3,000,000 | 0 | 2,364,224 | 1,052,057 | 498,130 | 135 | 619 |

Two planted errors in the new module were caught in 100,000 cycles: the look
head taken from the current head instead of its next value (2,238 mismatching
cycles), and the append placed at head plus the count left after the take
(2,529). The bench's model of the queued count is rough, so the chase's check
that an LLID holds no more than it has queued fires 321 to 367 times a seed,
the same number of times in both copies. No other check fired.

### Timing

The grant unit was timed with the command at the top of this record, each
seed in its own copy of the tree:

| RTL | Seed | LUT4 | DPR16X4 | FF | TRELLIS_COMB | MHz | Worst path |
|---|---:|---:|---:|---:|---:|---:|---|
| 3d77ce7 | 1 | 7,687 | 156 | 3,147 | 10,065 | 88.04 | `s1_llid` through the S1 forwarding into `s2_total` (11.36 ns) |
| 3d77ce7 | 2 | | | | | 95.86 | the same into `s2_total` (10.43 ns) |
| 3d77ce7 | 3 | | | | | 92.61 | `s3_nodes_pick` through the entry code into the dequeue table's data (10.80 ns) |
| f8a72b6 | 1 | 5,574 | 171 | 2,789 | 8,042 | 88.51 | `s2_head_quanta` through the bucket chain and the grant into `s3_stored` (11.30 ns) |
| f8a72b6 | 2 | | | | | 95.56 | `s3_level` through the bucket chain into `s3_stored` (10.47 ns) |
| f8a72b6 | 3 | | | | | 90.19 | `s2_total` through the bucket chain and `entry_next` into `s3_stored` (11.09 ns) |

The slowest seed is 0.47 MHz faster, and seeds 2 and 3 are 0.30 and 2.42 MHz
slower. None of the six worst paths passes through the chase, so the change
in seeds 2 and 3 is placement in the S2 logic rather than a chase path. Seeds 1
and 2 of f8a72b6, and the wrapper runs below, were made from a tree whose
chase.sv differed from f8a72b6 only in the order of one declaration block and
a comment. Its grant unit netlist is the same as that of f8a72b6 apart from
the source line attributes.

Out of context nextpnr does not time the chase's ports, so the chase's own
worst path was taken from a scratch wrapper that registers every port (not
committed), with the same script and top `chase_ring`:

| RTL | Seed | MHz | Worst path |
|---|---:|---:|---|
| 3d77ce7 | 1 | 134.70 | `count[3]` through the merge eligibility and pick into `merge_llid` (7.42 ns, 8 LUT levels) |
| 3d77ce7 | 2 | 131.87 | `credit[0]`, the same into `merge_llid` (7.58 ns, 8 levels) |
| f8a72b6 | 1 | 128.30 | `count[2]`, the same into `merge_llid` (7.79 ns, 9 levels) |
| f8a72b6 | 2 | 135.56 | `count[2]`, the same into `merge_llid` (7.38 ns, 9 levels) |

The merge pick stays the chase's worst path. Its logic did not change, and
ABC maps it one level deeper in f8a72b6.

A copy that formed the merge pick and its LLID for both answers of
`merge_taken`, with the late answer choosing at the flops, cost 31 LUT4 and
was not kept. ABC still put `merge_taken` in front of the pick (wrapper
114.64 and 129.72 MHz on seeds 1 and 2), and the grant unit reached 100.85 and
91.84 MHz on the same seeds, which shows no gain beyond the spread between
seeds.

### Budget

`flow/unit_budget.sh f8a72b6 build/unit_budget_f8a72b6` (hierarchical run
537 s, flat 691 s), against the figures of 3d77ce7 from the same script,
which were not run again here:

| Slice 0 | 3d77ce7 | f8a72b6 | Release 1.0 | Limit |
|---|---:|---:|---:|---:|
| chase, LUT4 / CCU2C / DPR16X4 / FF | 2,929 / 12 / 0 / 648 | 878 / 12 / 15 / 290 | | |
| chase, sites | 2,953 | 992 | | |
| allocator and scheduler, LUT4 | 10,639 | 8,560 | 8,933 | 9,826 |

Slices 1 to 3 give 8,553, 8,553 and 8,498 LUT4. The allocator and scheduler
are now 373 LUT4 below their release 1.0 figure in slice 0, inside the
upgrade's budget. The flat synthesis maps the whole design to 56,308 LUT4,
5,992 CCU2C, 1,217 DPR16X4 and 33,071 flip-flops, with 208 DP16KD as before.

### Tests

| Run on f8a72b6 | Result |
|---|---|
| `tb/unit/grant/run.sh` | 23 passed, 0 failed |
| `tb/unit/scrub/run.sh` | 18 passed, 0 failed |
| `tb/unit/replay/run.sh` | 85 passed, 0 failed |
| `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=2 tb/top/run.sh` | 32 passed, 0 failed, 1 known miss (collide_shape, weight bin at 26 and 39 dual grants of 100) |
| `bash flow/lint.sh` | clean |

The top-level set of 3d77ce7 was built from its own tree and run for smoke,
collide01, backlog1, shape_mix and drain. Their logs are the same line for
line as those of f8a72b6, apart from the simulator's run time lines, so the
stale look values do not show at the pins in those scenarios. The grant
suite ran with `TB_JOBS=1`, the replay suite on one core, and the top-level
build with two jobs, to stay within the cores this run had.

No row of `flow/faults/faults.tsv` anchors on chase.sv, so no planted fault
was run. The placement of the whole design, the slice out of context, the
four-state netlist run and collide_shape on 3d77ce7 were not run.

## Logic sites in the grant channels, fresh maps and record merge

A slice holds two grant channels, two fresh maps and one record merge, 2,996
logic sites at 3d77ce7 when each module is synthesized alone (LUT4 + 2 x CCU2C
+ 6 x DPR16X4). Each of the three modules was rebuilt inside its own ports,
with every output the same in every cycle, and together they now take 2,359
sites a slice, 637 fewer.

### Grant channel

Synthesis put eleven 24-bit sums into each channel, 132 of its 160 CCU2C. Each
of the three running values (the position, ahead and beyond) was formed for all
three steps the channel can take, and ahead and beyond each subtracted their
horizon step first. Two changes removed most of them.

b155154 adds each step into the low 10 bits only. The three sums of a value
then share one increment of its 14 high bits, and the carry picked with the
sum chooses between the high bits and their increment.

fa571ce sums the horizon steps and the far-end steps into two registers, and
takes ahead and beyond as the position's differences to them. The two running
differences and their six candidate sums are gone. Ahead and beyond keep their
values, because the running differences started at zero with the position and
moved by its step less the horizon's or the far end's step. Note that this puts two 24-bit
subtractions from registers in front of the open test and the fill and skip
decision, which the running differences had kept out. The channel placed
alone reaches 131.16 MHz against 125.27 MHz at 3d77ce7 (seed 1,
`flow/ooc/run_ooc.sh grant_channel clk 100 rtl/alloc/grant_channel.sv`), and
no worst path of the grant unit passes through a channel on any of four seeds
(see below).

The grant channel's planted fault (F009) anchors on the distance update, which
did not change.

### Fresh maps

Each map keeps 1,024 valid bits in two LUT RAM copies. Its 32 groups of 32
bits filled each TRELLIS_DPR16X4 to 32 rows, so every read passed through a row
multiplexer. 908ef8f uses 16 groups of 64 bits, one LUT RAM row per group, with
the same 32 DPR16X4. The group flag select became 16 to 1, and the merge of the
new bit is decoded per word bit. Group widths of 5 and 6 bits give 238 and 333
LUT4, against 214 for 4 bits before the merge was rewritten.

### Record merge

9c3a5bd makes three small cuts. A bank's write row follows from the write
pointer alone, because the records of one cycle take consecutive slots, so the
row no longer passes through the bank write select. The two notice slots are
held in flip-flops instead of five DPR16X4. The stall levels are compared bit
by bit, as the register block's ranges are. The four-bank write select of the
queue (about 300 LUT4) and its read select stay, since a queue that takes three
records a cycle needs both.

### Area

Each module alone, with its slice parameters, before and after:

```
yosys -p "read_slang -D SYNTHESIS --top MODULE rtl/common/olt_pkg.sv rtl/alloc/MODULE.sv; \
  synth_ecp5 -nowidelut -top MODULE; stat"
```

| Module | Commit | LUT4 | CCU2C | DPR16X4 | FF | Sites |
|---|---|---:|---:|---:|---:|---:|
| `grant_channel` | 3d77ce7 | 247 | 160 | 0 | 113 | 567 |
| `grant_channel` | b155154 | 196 | 127 | 0 | 113 | 450 |
| `grant_channel` | fa571ce | 121 | 101 | 0 | 113 | 323 |
| `grant_fresh` | 3d77ce7 | 238 | 0 | 32 | 70 | 430 |
| `grant_fresh` | 908ef8f | 184 | 0 | 32 | 87 | 376 |
| `record_merge` | 3d77ce7 | 682 | 25 | 45 | 28 | 1,002 |
| `record_merge` | 9c3a5bd | 693 | 14 | 40 | 68 | 961 |

A slice gains 2 x 244 + 2 x 54 + 41 = 637 sites. The record merge's LUT4 moved
by 11, which is inside ABC's noise, and its gain is the five DPR16X4 and 11
CCU2C. The flat grant unit of the out-of-context runs went from 7,687 LUT4 and
713 CCU2C to 7,392 LUT4 and 626 CCU2C.

### Equivalence

Each module was checked against its 3d77ce7 source, taken with `git show`
and renamed, in a Verilator 5.046 bench outside the repository. Both copies
take the same random stimulus from reset, and every output of both is compared
in every cycle. Each bench ran four seeds of 3,000,000 cycles with 0
mismatches. Each also caught a planted change of the new source within 200,000
cycles: a high increment of 2 (the channel's own grant-while-closed assertion
stopped the bench), a clear that left the group flags set, and the write row of
the write pointer's own bank taken one row on.

| Module | Commit | Stimulus | Cycles | Mismatches |
|---|---|---|---:|---:|
| `grant_channel` | b155154 | horizon from a real-time count with random lead and window, rare jumps over the whole 24-bit range, grants only while open of up to three payloads, either step, payload 1 to 341 | 12,000,000 | 0 |
| `grant_channel` | fa571ce | the same | 12,000,000 | 0 |
| `grant_fresh` | 908ef8f | sets and reads over the whole map or a narrow range, reads at the set address, clears and resets at random | 12,000,000 | 0 |
| `record_merge` | 9c3a5bd | up to three closes a cycle, stopped a fixed 1 to 7 cycles after a stall, a record FIFO drained at random rates, held notices of every kind, flushes, transmit resets, pool resets and resets at random | 12,000,000 | 0 |

Over the channel's runs 2.8 M cycles were open, 487,000 grants and 29,800 fills
were taken, and 603 resets were applied. The merge's runs put 4.45 M records
into the queue and 3.58 M blocks into the record FIFO, with 2,393 flushes and
592 transmit resets.

### Out-of-context timing

The grant unit was timed with the command at the top of this record, each seed
in its own copy of the tree, two at a time:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---:|---:|---:|---:|
| 3d77ce7 | 88.04 | 95.86 | 92.61 | 92.92 |
| 908ef8f (channel low-bit sums, fresh maps) | 78.59 | 81.71 | | |
| b155154 channel with 3d77ce7 fresh maps | 91.80 | 92.41 | | |
| 3d77ce7 channel with 908ef8f fresh maps | 89.43 | 87.43 | | |
| fa571ce | 90.39 | 93.34 | 91.78 | 93.07 |

The figures move by more than 10 MHz between netlists whose worst paths lie
elsewhere, and the two changes that were each faster on seed 1 were slower
together. At fa571ce the slowest seed is faster than at 3d77ce7, seeds 2 and 3
are 2.52 and 0.83 MHz slower, and seed 4 is 0.15 MHz faster. At 3d77ce7 the
worst paths of seeds 1, 2 and 4 ran through the entry fresh map's output or
channel 1's grant. At fa571ce none does:

| Seed | Worst path at fa571ce | ns |
|---:|---|---:|
| 1 | `s3_take` and `s3_unpark` into the chase's entry | 11.06 |
| 2 | S1 forwarding, `s1_full` and the level sum into `s2_total` | 10.71 |
| 3 | `s3_stored` through `s2_lent_ahead` and the grant count back into `s3_stored` | 10.90 |
| 4 | S1 forwarding, `s1_full` and the level sum into `s2_total` | 10.74 |

The fresh map placed alone reaches 208.86 MHz against 175.13 MHz (seed 1). The
record merge, timed as `flow/ooc/run_all.sh` does (`run_ooc.sh record_merge clk
100` with the common and allocator sources), reaches 147.65
and 141.10 MHz on seeds 1 and 2 at 9c3a5bd, against 132.43 and 130.53 MHz.

### Budget

`flow/unit_budget.sh fa571ce build/unit_budget_new` maps every instance on its
own as at 3d77ce7. In slice 0 each channel takes 121 LUT4 and 101 CCU2C, each
fresh map 186 LUT4 and 32 DPR16X4, and the merge 691 LUT4, 14 CCU2C and 40
DPR16X4, 2,361 sites against 3,000. The allocator and scheduler of slice 0
come to 10,283 LUT4, against 10,639 at 3d77ce7 and the limit of 9,826, so the
budget is still missed by 457 LUT4. The 3d77ce7 figures are those of the same
command on 3d77ce7, which was not repeated here. The flow's flat synthesis of
the whole design in the same run gives 63,714 LUT4, 5,584 CCU2C and 1,137
DPR16X4.

### Tests

| Run | Commit | Result |
|---|---|---|
| `TB_JOBS=2 tb/unit/grant/run.sh` | fa571ce | 23 passed, 0 failed, all 287 lines as on 3d77ce7 |
| `TB_JOBS=2 tb/unit/scrub/run.sh` | fa571ce | 18 passed, 0 failed, every line as on 3d77ce7 |
| `TB_JOBS=2 tb/unit/replay/run.sh` | fa571ce | 85 passed, 0 failed, every line as on 3d77ce7 |
| `TB_JOBS=2 tb/unit/pack/run.sh` | fa571ce | 28 passed, 0 failed, every line as on 3d77ce7 but for wall time |
| `python3 flow/faults/run.py --ids F009 --jobs 2` | fa571ce | F009 caught |
| `bash flow/lint.sh` | fa571ce | clean |
| `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=3 tb/top/run.sh` | fa571ce | 32 passed, 0 failed, 1 known miss (collide_shape, bench errors 2 and model errors 0, as listed) |

The 3d77ce7 runs used for the comparisons were made in a copy of that commit
with the same commands. Every run was held to three cores with `taskset`,
because the replay suite builds with four jobs of its own.

### Not run

The whole design was not placed and routed, so the TRELLIS_COMB count of the
device and the full-chip `alloc_clk` after these cuts are not known. The
netlist smoke test, the four-state run and the planted-fault stage beyond F009
were not run. The equivalence benches are random simulation only, and no SAT
proof was attempted, because the old and new channels and maps hold their
state in different encodings. The channel bench drives `take_second` at random
rather than tied to 0 as for channel 0, and its payloads go below the
register's legal range, so it covers more than the slice uses.

## Cutting the grant pipeline's own logic

Three exact cuts were made to the cells local to `grant_pipe` on top of
3d77ce7. Each keeps the module's ports, its table writes and every grant,
level, flag and stamp cycle for cycle.

- 221d5bf: S2 registered a head node, a second node and a chain position for
  each of the three grant counts (108 flip-flops, most of them behind a mux). S3 now
  registers the two nodes returned by the chase lookup and their chain
  positions, with the merge count of each grant count, and picks the nodes
  from them, the cached nodes and the holder that S3 already keeps.
- c623278: the dequeue write data chose between the encoder's code word and
  the kept check bits with the entry, although the data bits of the code word
  are the entry itself. Only the check bits are chosen now. A flat synthesis
  already removed that mux, so this cut counts in the hierarchical figures
  only.
- 4931a93: a RELEASE took its deficit test against the weight on each of the
  three S1 sources of the head, and a JOIN had a test of its own. Both start
  their deficit at the weight, so one test on the S2 head register, which
  already has the join applied, serves both, beside the test on the head that
  S3 writes.

### Area

The cells local to `grant_pipe` were counted with the command under *Cutting
the grant pipeline's bucket logic* (submodules mapped with it), and by the
same synthesis with every submodule kept as a black box, which takes 16 s a
commit. The whole unit was also synthesized flat by the synthesis step
of `flow/ooc/run_ooc.sh`, and nextpnr packed it on seed 1. Sites are LUT4 plus
two per CCU2C.

| RTL | grant_pipe LUT4 | CCU2C | FF | sites |
|---|---:|---:|---:|---:|
| 3d77ce7, record command | 2,698 | 334 | 1,780 | 3,366 |
| 4931a93, record command | 2,518 | 325 | 1,726 | 3,168 |
| 3d77ce7, submodules as black boxes | 2,691 | 334 | 1,780 | 3,359 |
| 221d5bf | 2,614 | 334 | 1,726 | 3,282 |
| c623278 | 2,521 | 334 | 1,726 | 3,189 |
| 4931a93 | 2,499 | 325 | 1,726 | 3,149 |

| RTL | flat LUT4 | CCU2C | FF | TRELLIS_COMB packed |
|---|---:|---:|---:|---:|
| 3d77ce7 | 7,687 | 713 | 3,147 | 10,065 |
| 4931a93 | 7,637 | 704 | 3,093 | 9,997 |

The cuts take 198 sites a slice from the grant pipeline's own cells by the
record command (180 LUT4, 9 CCU2C, 54 flip-flops), well short of the 500
aimed at. In the flat unit they take 68 logic cells, because the mux of
c623278 was never built there. DP16KD (11), DPR16X4 (156) and MULT18X18D (3)
did not change. `flow/unit_budget.sh` was not run.

### Equivalence

The cuts were checked against 3d77ce7 in a copy of the tree outside the
repository. There `grant_pipe` holds the 3d77ce7 module, renamed, beside its
own logic, feeds it the same inputs and compares, at every falling clock edge,
all 52 outputs and the write enable, address and data of the dequeue, bucket
and shadow tables. The testbenches of that copy apply every backdoor upset
and profile write to both modules. The grant, scrub and replay unit suites
were run in it:

| Run in the copy | Scenarios | Cycles compared | Mismatches |
|---|---:|---:|---:|
| grant unit suite, seed 1 (19 scenarios of `tb_grant`) | 19 | 876,822 | 0 |
| grant unit suite, seed 2 | 19 | 876,762 | 0 |
| grant unit suite, seed 3 | 19 | 876,853 | 0 |
| scrub unit suite, seed 1 (the 8 scenarios of `tb_scrub`) | 8 | 3,385,785 | 0 |
| replay unit suite (76 runs of `tb_replay`) | 76 | 27,895 | 0 |

Each run starts from reset and takes the resets, flushes, clears, upsets and
stalls of its scenario. All 23 grant scenarios, 18 scrub scenarios and 85
replay checks kept their verdicts. The replay check whose planted fault forces
the S2 forwarding flag of the checked module only (`plant=bypass`) reports
mismatches, as it must, and is left out of the table. The grant scenarios of
`tb_follow` and `tb_profile` and the scrub scenarios of `tb_scrub_store` do not
contain the grant pipeline.

### Out-of-context timing

The grant unit was timed with the command at the top of this record on
3d77ce7 and on 4931a93, seeds 1 to 4, each seed in its own copy of the tree.
Seed 3 of 3d77ce7 was not run again, and its figure is the one of 8a19137,
whose grant unit RTL is the same, under *The grant decision of S2 at 100 MHz*.

| Seed | 3d77ce7 MHz | worst path | 4931a93 MHz | worst path |
|---:|---:|---|---:|---|
| 1 | 88.04 | S1 forwarding and level sum into `s2_total` (11.36 ns) | 92.20 | S2 decision into the stored `parked` bit (10.85 ns) |
| 2 | 95.86 | S1 forwarding and level sum into `s2_total` (10.43 ns) | 89.76 | S2 lent-slot compare, decision and count into the stored `deq_cnt` (11.14 ns) |
| 3 | 92.61 | | 96.73 | S2 decision into the stored `parked` bit (10.34 ns) |
| 4 | 92.92 | S3 head into `s3_bucket_above` (10.76 ns) | 93.32 | S3 level, S2 decision into the stored `parked` bit (10.72 ns) |

4931a93 is faster on seeds 1, 3 and 4 and slower on seed 2, and its mean
over the four seeds is 93.0 MHz against 92.4 MHz. The S1 path into
`s2_total` no longer limits any seed. Seed 2 of 4931a93:

```
clk-to-q  0.40  0.40 Source s2_head_quanta_TRELLIS_FF_Q_8.Q
logic     0.33  2.82 Source s2_lent_ahead_LUT4_C_Z_CCU2C_S0$CCU2_COMB0.F
logic     0.18  6.33 Source outcome_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.F
logic     0.18 10.46 Source entry_next_LUT4_Z_12.F
setup     0.00 11.14 Source s3_stored_TRELLIS_FF_Q_59.DI
2.70 ns logic, 8.44 ns routing
```

### Tried and not kept

Two more exact cuts saved area but were slower than 4931a93 on every seed
they were timed on, so they were not committed. Each was timed together with
the three kept cuts:

| Cut | grant_pipe sites, black boxes | packed TRELLIS_COMB with the kept cuts | MHz with the kept cuts |
|---|---:|---:|---|
| sign of a renewed deficit from its value (a zero test after the count's pick) instead of two more sums | 103 fewer than 3d77ce7 | 9,862 | 82.56, 87.22, 83.91 (seeds 1 to 3) |
| dequeue syndrome decoded in two parts, the event entry taking the flips on the forwarded entry | 108 fewer than 4931a93 | 9,883 | 86.44, 84.04, 89.29, 87.57 (seeds 1 to 4) |

The first puts the zero test of the renewed deficit after the grant count,
two LUT levels behind the stored deficit, and its worst paths were the S1 fresh
check into `s2_trusted` (12.11 ns) and the S3 head through the deficit test
into the stored deficit (11.47 ns). The worst path of the second on every
seed was the S1 forwarding into `s2_total` (up to 11.90 ns), which it does not
touch. `flow/ooc/lut_depth.py` counts 11 LUT levels into `s3_stored` in the
flat netlists of 3d77ce7, 4931a93 and both of these, so the cause of the
second loss was not found.

### What is left

The grant pipeline's own cells still need about 300 sites more to reach the
cut of 500. Copies of 4931a93 with one part removed (black-box synthesis, not
committed) show where the larger parts are:

| Part removed from 4931a93 | sites saved |
|---|---:|
| the dequeue entry correction and the event entry's mux after it | 249 |
| the lent-slot path of the restamp sweep | 161 |
| the compares behind *above after head* (six level compares, two burst compares) | 147 |
| the written level taken as the S2 level, without its pick by the grant count | 104 |

The compares and the level pick sit on the S2 decision, which now limits
every seed, and the two cuts under *Tried and not kept* show that a saving
off the loop can still cost the unit several MHz. A further cut therefore
needs the unit timed on several seeds, as above.

### Tests

Run on 4931a93:

| Run | Result |
|---|---|
| `TB_JOBS=2 tb/unit/grant/run.sh` | 23 passed, 0 failed, sweep 5,038 restamps and a longest gap of 8,200 cycles, shape 2,954 parks and as many releases, as on 8a19137 |
| `TB_JOBS=1 tb/unit/scrub/run.sh` | 18 passed, 0 failed |
| `TB_JOBS=1 tb/unit/replay/run.sh` | 85 passed, 0 failed |
| `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=3 tb/top/run.sh` | 32 passed, 0 failed, 1 known miss (collide_shape, its listed known miss) |
| `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=3 tb/top/run.sh shape_alone shape_fast shape_slow shape_idle shape_mix shape_parked` | 6 passed, 0 failed, 0 known misses, each summary line as in the CI set run but for wall time |
| `python3 flow/faults/run.py --ids F004,F015,F017 --jobs 2` | 3 caught, 0 missed, F015 and F017 on their own lines, F004 on its closest rewrite (match 0.58), the `room` line of the cache refill, which the cuts did not change |
| `bash flow/lint.sh` | clean |

The intermediate commits 221d5bf and c623278 were synthesized but not
tested on their own. `flow/unit_budget.sh`, the placement of the whole
design and the models were not run.

## Enqueue and scheduler cuts

Three structures in the enqueue unit and the scheduler's ring queue were
rebuilt and one enqueue table path was shortened, with the ports of every
module unchanged and cycle-exact. The structures were found by synthesizing
a copy of the module with one structure fixed or removed:

| Copy | LUT4 | DPR16X4 | Cost of the structure |
|---|---:|---:|---:|
| enqueue of 3d77ce7, join queue read from one place | 1,356 of 1,655 (whole unit) | 80 | about 300 LUT4 |
| enqueue table of 3d77ce7, toggle word written without its read | 817 of 886 | 64 of 80 | 69 LUT4 and 16 DPR16X4 |
| enqueue table of 3d77ce7, drain read of the valid words removed | 785 of 886 | 64 of 80 | 101 LUT4 and 16 DPR16X4 |
| enqueue table of cb59c0a, every forwarding hit removed | 625 of 853 | 64 | 228 LUT4 |
| scheduler queue of 3d77ce7, staged entries never shifted | 258 of 474 | 0 | 216 LUT4 |
| scheduler queue of 3d77ce7, front registers loaded without a choice | 298 of 474 | 0 | 176 LUT4 |

The enqueue table's 80 DPR16X4 hold two things. The valid words (32 groups
of 32 bits, cleared a group at a time) take 32, with one read port for
arrivals and one for drains. The drain toggles (256 words of 4 bits) take
48, because arrivals, drains and the toggle write each read them. Every
read port of a 1,024-bit table costs 16 DPR16X4 and a 64:1 multiplexer,
so only the third toggle port could go without changing what the table
holds.

### Changes

- The join queue of enqueue (8 entries of 34 bits in flip-flops with an 8:1
  read) is held in LUT RAM. A join and a rejoin of one cycle take
  consecutive places, so the LLID and kind sit in an even and an odd bank
  with one write port each. Only a first join carries quanta and a node, at
  most one a cycle, so those share one RAM, and the read forces them to zero
  for every other entry.
- The enqueue table's toggle write takes its word from the drain's own read
  in stage B and merges the two toggle writes made since, so the toggle RAM
  loses its third read port.
- The drain's count match compares the count of every forwarding source with
  the drain's before choosing, which takes the forwarding choice off the
  path into `drain_accept`.
- The scheduler queue's four staging places form a circle with a head and a
  tail in an even and an odd bank of LUT RAM, so an entry is written once
  instead of shifting each cycle. Its two front registers choose their source
  on control signals alone and load through the flip-flop enable.

### Area

Local cells of each instance in one slice, from

```
read_slang --keep-hierarchy -D SYNTHESIS --top enqueue <yosys cells_bb.v> rtl/common/olt_pkg.sv rtl/common/*.sv rtl/alloc/*.sv
synth_ecp5 -nowidelut -noflatten -top enqueue
stat
```

and the same with `--top scheduler`, on 3d77ce7 and d08c00a. Sites are LUT4
plus twice CCU2C plus six times DPR16X4.

| Instance | 3d77ce7 LUT4 / CCU2C / DPR16X4 / FF | d08c00a LUT4 / CCU2C / DPR16X4 / FF | Sites before | Sites after |
|---|---|---|---:|---:|
| enqueue_table | 886 / 7 / 80 / 390 | 856 / 7 / 64 / 411 | 1,380 | 1,254 |
| enqueue (own logic) | 577 / 31 / 0 / 648 | 328 / 31 / 12 / 376 | 639 | 462 |
| scheduler (own logic) | 582 / 6 / 0 / 279 | 582 / 6 / 0 / 279 | 594 | 594 |
| scheduler_queue | 474 / 22 / 0 / 252 | 268 / 22 / 18 / 120 | 518 | 420 |
| Total | | | 3,131 | 2,730 |

The four modules give back 401 sites a slice, which is the 400 aimed at
but within ABC's spread of it. The flat out-of-context syntheses below agree:
the enqueue unit goes from 1,679 LUT4 and 80 DPR16X4 to 1,403 and 76 (300
sites), and the scheduler from 1,022 LUT4 to 820 and 18 DPR16X4 (94 sites).
`flow/unit_budget.sh` was not run on d08c00a.

### Equivalence

Each module of 3d77ce7 was built under a new name beside the new one in a
Verilator bench outside the repository. Both were driven with the same
random stimulus from reset, with resets, pool resets, flushes, link losses
and transmit resets at random cycles, and every output was compared every
cycle. The benches run without assertions, so drains that name an idle LLID
and joins of an LLID already on the ring are included.

| Bench | Stimulus | Seeds | Cycles each | Mismatches |
|---|---|---:|---:|---:|
| enqueue with its table | descriptors, losses and resyncs on a few LLIDs that share valid groups and toggle words, drains with matching and stale counts, scrub reads, the same stored bits flipped in both designs | 1 to 4 | 3,000,000 | 0 |
| scheduler with its queue | joins, rejoins and releases with the ring from empty to 900 LLIDs, each offer's outcome three cycles later, holds, host weight and index writes | 1 to 4 | 3,000,000 | 0 |

The enqueue bench gave about 570,000 joins, 270,000 rejoins, 410,000
accepted drains, 390 pool resets and 880 corrected words per run. Each bench
was first shown to fail on a planted change (an odd bank write dropped,
either toggle forwarding step removed, a wrong front source, a staging write
lost), each within 300,000 cycles. The figures are for the RTL of d08c00a.

### Out-of-context timing

`OOC_SEED=<seed> flow/ooc/run_ooc.sh enqueue clk 100 <common sources> rtl/alloc/*.sv`,
and the same for `scheduler`, which runs/ooc.md does not list and which was
timed because the ring queue sits in it:

| Unit | RTL | Seed | MHz | Worst path |
|---|---|---:|---:|---|
| enqueue | 3d77ce7 | 1 | 124.12 | `arrival_x_code` through the decoder and count increment into `write_c_entry`, 8.06 ns |
| enqueue | 3d77ce7 | 2 | 118.50 | the same, 8.44 ns |
| enqueue | cb59c0a | 1 | 127.39 | the same, 7.85 ns |
| enqueue | cb59c0a | 2 | 122.19 | the same, 8.18 ns |
| enqueue | bd6dd4d | 1 | 119.65 | `drain_x_code` through the decoder, forwarding and count compare into `accept_c`, 8.36 ns |
| enqueue | bd6dd4d | 2 | 116.28 | the same, 8.61 ns |
| enqueue | d08c00a | 1 | 117.86 | `arrival_b_llid` through the valid word read and selects into `arrival_x_valid`, 8.48 ns |
| enqueue | d08c00a | 2 | 124.01 | `arrival_x_code` through the decoder and count increment into `write_c_entry`, 8.06 ns |
| scheduler | 3d77ce7 | 1 | 93.64 | `flight_slot` through the offer choice into the weight table's address, 10.68 ns |
| scheduler | 3d77ce7 | 2 | 89.94 | `offer_slot` through the offer choice into `word_hit`, 11.11 ns |
| scheduler | 258430f | 1 | 94.27 | the queue's `count` through the offer choice into `word_hit`, 10.60 ns |
| scheduler | 258430f | 2 | 90.71 | the same, 11.02 ns |

Routing is two thirds to three quarters of every enqueue path, and the two
seeds of one netlist differ by up to 6 MHz. The enqueue unit averages 121.3
MHz on 3d77ce7 and 120.9 MHz on d08c00a. Its seed 1 is lower and its seed 2
higher, and no path through the rebuilt join queue or toggle write is among
the worst. The enqueue runs of d08c00a were made before a lint comment was
added to it, with the same logic. The whole slice was not timed out of
context.

### Tried and not kept

A single fill entry in the scheduler, with each slot and the offer choosing
between their own entry and it, took the scheduler's own logic from 582 to
512 LUT4, but the scheduler reached only 87.36 and 87.74 MHz on seeds 1 and
2, on a longer path from the fill choice into `word_hit`. Keeping the old
choice for the read address gave 91.30 MHz on seed 1 for a gain of only 21
LUT4, and comparing the landing LLID with every source of the read address
cost 71 LUT4 more. None was kept. Taking an invalid table entry's code as
zero through the flip-flop reset, instead of zeroing the decoded entry,
saved 5 LUT4 and was not kept either. The drain read of the valid words
(197 sites) could go only if a drain never named an idle LLID, which the
table asserts, and even then `free_node` would differ in cycles without
`free_en`, so it stays.

### Tests

Run on d08c00a:

| Check | Command | Result |
|---|---|---|
| enqueue unit suite | `TB_JOBS=1 tb/unit/enq/run.sh` | 15 passed, 0 failed |
| grant unit suite | `TB_JOBS=1 tb/unit/grant/run.sh` | 23 passed, 0 failed |
| replay unit suite | `TB_JOBS=1 tb/unit/replay/run.sh` | 85 passed, 0 failed |
| scrub unit suite | `TB_JOBS=2 tb/unit/scrub/run.sh` | 18 passed, 0 failed |
| top-level CI set | `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=3 tb/top/run.sh` | 32 passed, 0 failed, 1 known miss (`collide_shape`) |
| planted fault | `python3 flow/faults/run.py --ids F003 --jobs 1` | F003 caught |
| lint | `bash flow/lint.sh` | clean |

The enqueue, grant and replay suites ran one job at a time, to stay within
three cores beside the top-level run. `collide_shape` fails as
tb/top/known_misses.tsv lists it (sent 427,815, delivered 360,516, bench
errors 2), and the top-level set gave the same result and figures on
3f6fd20. Not run: the pack unit suite, which uses none of these modules,
the whole slice out of context, `flow/unit_budget.sh` and a full-device
place and route.

## Cutting the calendar and the profile table

The calendar and the profile table were cut without changing their ports or
their cycle behaviour (c1ccc9b, 8ed0cf5). The calendar changes are these:

- Stage C shifts the product only as far as the 17 bits of the wait, by 16
  or 8, then 4, 2 and 1. A shaped profile has *L* from 1 to 21, so bits 4 and
  3 of *L* are never both set, and a product bit above the wait can only
  remain for *L* up to 7. That test is formed from the product bits directly.
- The placement tests the distance on the 10-bit block difference and the
  borrow of an 8-bit difference of the low tick bits, instead of a full
  17-bit subtraction beside the block difference.
- The insertion queue keeps its LLID, due tick and beyond-span flag in one
  memory of 28 bits, seven DPR16X4 instead of nine.
- The release queue keeps its four entries in a ring with two pointers, so a
  push or a pop moves no entry. Its occupancy is still a run of ones. Yosys
  maps the ring to three DPR16X4.
- The ordered clear after a reset or flush and the drains share one slot
  counter. No drain takes a slot until the clear ends, and the counter is
  back at zero whenever neither runs.
- The list count steps up, down or not at all with one adder.

The profile table stores the rate and the mantissa without their top bits.
Only legal values are written, so the rate's top bit is set exactly when *L*
is 21 and the mantissa's exactly when it is 2,048, the one legal mantissa
with bit 10 clear. The rate part drops from 38 to 36 bits, nine columns of
DPR16X4 instead of ten. The grant and profile testbenches now reach the table
through `backdoor_write` and `backdoor_read`, which use its own layout.

### Area

Each module synthesized alone with the command under *Where the calendar's
LUT4 go* (sites counted as LUT4 + 2 x CCU2C + 6 x DPR16X4):

| Module | RTL | LUT4 | CCU2C | DPR16X4 | FF | Sites |
|---|---|---:|---:|---:|---:|---:|
| calendar | 3d77ce7 | 721 | 70 | 36 | 458 | 1,077 |
| calendar | 8ed0cf5 | 648 | 61 | 37 | 416 | 992 |
| profile table | 3d77ce7 | 170 | 0 | 56 | 0 | 506 |
| profile table | 8ed0cf5 | 168 | 0 | 52 | 0 | 480 |

Local cells of slice 0 in the budget synthesis (`flow/unit_budget.sh 3d77ce7
DIR` and `flow/unit_budget.sh 8ed0cf5 DIR`):

| Instance, slice 0 | RTL | LUT4 | CCU2C | DPR16X4 | FF | Sites |
|---|---|---:|---:|---:|---:|---:|
| calendar | 3d77ce7 | 650 | 70 | 36 | 458 | 1,006 |
| calendar | 8ed0cf5 | 577 | 61 | 37 | 416 | 921 |
| profile table | 3d77ce7 | 170 | 0 | 56 | 0 | 506 |
| profile table | 8ed0cf5 | 168 | 0 | 52 | 0 | 480 |
| allocator and scheduler | 3d77ce7 | 10,639 | | | | |
| allocator and scheduler | 8ed0cf5 | 10,540 | | | | |

The two modules give back 111 sites a slice, 444 on the device, against the
350 a slice that was aimed for. The flow's flat synthesis of the whole design
goes from 64,674 LUT4, 5,977 CCU2C and 1,157 DPR16X4 to 64,523, 5,950 and
1,145, which is 277 sites. The allocator and scheduler stay 714 LUT4
above their limit of 9,826. The rest of the two modules is mostly memory and
its read multiplexers, which these cuts cannot reach (the LUT4 figures are
estimates from copies with one structure removed):

- the profile table's 52 DPR16X4 (312 sites) and the 4-to-1 bank multiplexer
  of its 52 bits (about 156 LUT4),
- the calendar's 27 DPR16X4 of slot heads (162 sites) and their 9-to-1
  multiplexer of 11 bits (about 90 LUT4),
- the seven DPR16X4 of the insertion queue, the link code (46 LUT4 in its
  own modules) and the wait shift (about 78 LUT4).

Two further cuts were built on copies of the same RTL and not kept. A stage A that scales the mantissa
by 2^(-L mod 7) in a second MULT18X18D, so that stage C shifts by 7, 14 or 21
only, saved 18 LUT4 alone, because the decode of *L* mod 7 costs 27 LUT4.
A profile table that forms *L* from the rate's bit length instead of storing
it drops to 48 DPR16X4 but maps to 190 LUT4 (478 sites), with the encoder on
the table's read path.

### Equivalence

The old modules (renamed, from `git show 3d77ce7:FILE`) and the new ones were
built side by side in a Verilator bench outside the repository, driven from
reset by the same random legal stimulus, and every output was compared every
cycle (for the calendar `release_llid` only while `release_valid` is set).
The calendar bench drives resets and flushes at random cycles, real time at
changing rates, parks of LLIDs not yet listed with *L* from 1 to 21, the
matching mantissa and shortfalls aimed at the wait boundaries (0, 128,
8,192, 122,880, 126,976 and 131,072 ticks), random stamps, drains, releases
taken at changing rates, link scrub requests forced after 16 cycles, and
single and double upsets in both link tables at once, with a flush after each
lost word. The profile bench drives legal rate and burst writes to entries 1
to 63 and a random read index every cycle.

| Bench | Seeds | Cycles each | Result |
|---|---|---:|---|
| calendar | 1 to 5 | 5,000,000 | no mismatch, 0.84 to 0.96 M parks, 59 to 82 lost words, 169 to 201 corrected words a seed |
| profile table | 1 to 3 | 2,000,000 | no mismatch |

The calendar bench was checked on ten planted changes in copies of the new
module: a wrong constant in the beyond-span test and in the level 0 test, a
shifted product bit and a wrong bound in the test for product bits above the
wait, the borrow ignored in the level 0 and the behind tests, the ring
written at the wrong entry, a wrong count step and a clear that ends one slot
early. Nine were reported, after 147 to 817,136 cycles. The tenth, the late
test with the borrow ignored, is equivalent. It differs only at a block
difference of exactly 960 with a borrow, where both branches pick level 2
slot `engine_tick[16:13] + 15`. In the profile bench a decode of the rate's top
bit from bits 4 and 2 of *L* alone mismatched in 9,210 of 200,000 cycles.

### Timing

The grant unit with the command at the top of this record, seeds 1 and 2
side by side:

| RTL | Seed | MHz | Worst path |
|---|---:|---:|---|
| 3d77ce7 | 1 | 88.04 | `s1_llid`, `s3_lent`, S5 forwarding, `s1_full`, `s1_level` into `s2_total` (11.36 ns) |
| 3d77ce7 | 2 | 95.86 | `s1_llid`, S5 forwarding, `s1_full`, `s1_level` into `s2_total` (10.43 ns) |
| 8ed0cf5 | 1 | 93.13 | chase `credit_llid`, `s4_valid`, `s4_covers`, `s1_entry` into `s2_total` (10.74 ns) |
| 8ed0cf5 | 2 | 94.64 | `s1_llid`, `group_seen`, `s1_full`, `s1_level` into `s2_total` (10.57 ns) |

The calendar is on neither worst path. Its own worst path, timed alone with
`flow/ooc/run_ooc.sh calendar clk 100 rtl/common/secded_enc.sv
rtl/common/secded_dec.sv rtl/common/sdp_ram.sv rtl/alloc/calendar.sv` on seed
1, is still the walk's raw next LLID from the link RAM back to its read
address:

```
clk-to-q   4.26   4.26 u_links.memory.0.0.DOB7
logic      0.18   6.09 link_rd_addr_LUT4_Z_2_B_LUT4_Z.F
logic      0.18   6.58 link_rd_addr_LUT4_Z_2.F
setup      0.17   8.32 u_links.memory.0.0.ADB11
```

| RTL | MHz | Worst path |
|---|---:|---|
| 3d77ce7 | 114.56 | link RAM, `read_walk`, `link_rd_addr` into the link RAM address (8.73 ns) |
| 8ed0cf5 | 120.21 | link RAM, `link_rd_addr` into the link RAM address (8.32 ns) |

The grant unit's synthesis in the timing run goes from 7,687 to 7,630 LUT4,
713 to 704 CCU2C and 156 to 153 DPR16X4.

### Tests

| Run on 8ed0cf5 | Result |
|---|---|
| `TB_JOBS=2 tb/unit/grant/run.sh` | 23 passed, the three planted scenarios failing as expected. Every scenario log is the same as on 3d77ce7 except for the bench's line numbers and the run times. |
| `TB_JOBS=2 tb/unit/scrub/run.sh` | 18 passed |
| `TB_JOBS=2 tb/unit/replay/run.sh` | 85 passed |
| `TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=3 tb/top/run.sh`, the CI set with all eight shaping scenarios | 32 passed, collide_shape failing as its known miss (26 and 39 of the 100 dual grants of the weight bin) |
| `bash flow/lint.sh` | clean |
| `TB_JOBS=1 python3 flow/faults/run.py --ids F014 --jobs 1` | F014 caught by the grant suite |
| `TB_JOBS=1 TB_BUILD_JOBS=1 python3 flow/faults/run.py --ids F016,F018 --jobs 1 --timeout 2400` | F016 and F018 caught, after a baseline of the three scenarios that passes. F018 fails shape_ecc. |

The rows F014, F016 and F018 anchor on lines that these cuts did not change,
so the table was not edited. No row anchors on the profile table.

The shaping scenarios were run once, inside the CI set, and not again on
their own. The grant unit was timed on seeds 1 and 2 only, and the placement
of the whole design was not run, so the gain on the device is not measured.
The collide_shape figures of 3d77ce7 were not taken, so its 26 and 39 dual
grants are compared only with the known-miss entry of d8d41be.

## The area cuts together on the full device

At 3d77ce7 the design packed 83,772 TRELLIS_COMB of 83,640, and the static
placer stopped on all four seeds ("Unable to find legal placement for all
cells"). The cuts of the six sections above were merged at a86d36a. Each keeps
its module's ports and cycles, shown side by side against the 3d77ce7 module,
so the merged line carries no behaviour of its own. `flow/synth.sh` and
`make pnr-seeds SEEDS="1 2 3 4"` give:

| | 3d77ce7 | a86d36a |
|---|---:|---:|
| LUT4 | 64,674 | 48,798 |
| CCU2C | 5,977 | 5,477 |
| TRELLIS_DPR16X4 | 1,157 | 1,337 |
| TRELLIS_COMB packed | 83,772 (100.2 %) | 67,960 (81.3 %) |

The chase gives most of it (about 2,000 sites a slice), then the free list
(848), the grant channels, fresh maps and record merge (637), the enqueue unit
and scheduler (401), the grant pipeline (198) and the calendar and profile
table (111).

`flow/unit_budget.sh a86d36a` puts the allocator and scheduler of slice 0 at
7,411 LUT4, 684 CCU2C and 262 TRELLIS_DPR16X4, against 8,933 LUT4, 622 CCU2C
and 144 DPR16X4 in release 1.0 (*Allocator and scheduler baseline of release
1.0*). Counted in sites (LUT4, twice the CCU2C and six times the DPR16X4) that
is 10,351 against 11,041. Part of the LUT4 moved into distributed RAM, so the
sites are the fairer figure, and both are under the limit of a tenth.

The four seeds route with no hold violation and 26 crossings bounded, but
`alloc_clk` did not improve:

| Seed | `alloc_clk` MHz | Worst path |
|---:|---:|---|
| 1 | 67.54 | |
| 2 | 68.05 | scheduler ring count, grant outcome, scheduler slot, merge ask, offer, P merge, chase merge pick, into `merge_llid` (14.69 ns, 18 LUT levels, routing 11.24 ns) |
| 3 | 60.59 | S2 lent compare, deficit cover, grants and join into `outcome` (16.50 ns, 18 LUT levels) |
| 4 | 65.54 | free list `starving_fetch` (15.26 ns) |

The out-of-context grant unit reaches 88 to 97 MHz with the same RTL, and its
S2 paths map to about ten LUT levels there. Without a delay target, ABC maps
the whole design at its least delay and then recovers area on every path up
to that delay. The flat design's deepest path sets it at 8,107 ps in ABC's
model against 4,509 ps for the grant unit alone, so the allocator's loops were
mapped up to 18 levels deep. Mapping against a target changes this
(`abc9 -W 300 -D 4600` in place of the `abc9 -W 300` of `synth_ecp5`'s
map_luts step; ABC reaches 5,999 ps):

| a86d36a, seeds 1 and 2 | LUT4 | TRELLIS_COMB | `alloc_clk` MHz |
|---|---:|---:|---|
| no target (flow) | 48,798 | 67,960 | 67.54, 68.05 |
| `-D 4600` | 49,670 | 68,764 | 70.06, 71.32 |

With the target, the worst path of every slice on both seeds is the profile
read. The weight table's block RAM output (4.26 ns, no output register) goes
through the index check of four LUT levels into the profile table's read
address, then the table's distributed RAM and its bank multiplexer into
`s1_mantissa` or `s1_rate` (14.27 ns on seed 1). The check was on the address
only to read profile 0 for a failed index. Profile 0 is never written and
reads as zero, so the table now reads the raw index and S1 zeroes the profile
of a failed one, which gives the same registers.

The wider targets of the same idea gave almost nothing on the shaping RTL of
3d77ce7 (`-D 10000`: 64,435 LUT4, `-D 13000`: 64,249, against 64,674), so
area comes from the RTL and not from the mapping.

The scheduler ring's staging circle had moved into distributed RAM (258430f),
and its write data made paths of 14.1 to 14.4 ns on seed 2. It is back in
flip-flops for about 100 sites a slice.

## Four seeds with the delay target and the profile read

`make pnr-seeds SEEDS="1 2 3 4"` on 40f7570, which adds the profile read at
the raw index, the LUT mapping against 4,600 ps and the scheduler's staging
registers back in flip-flops to a86d36a, packs 69,478 TRELLIS_COMB (83 %).
Every seed meets every clock, with no hold violation and 26 crossings
bounded:

| Seed | `alloc_clk` MHz | Worst slice path |
|---:|---:|---|
| 1 | 76.06 | free list recycle bank write data, port 0 (13.15 ns) |
| 2 | 75.19 | S1 shadow word into S2, port 3 |
| 3 | 75.71 | chase `merge_llid`, port 2 (13.21 ns) |
| 4 | 75.47 | shadow table write data, port 1 (13.25 ns) |

The deepest LUT path of the flat netlist fell from 17 levels to 12. The
clean-clone CI run of 40f7570 passed all seven stages in 1,400 s: unit suites
11 of 11 (grant 25 of 25), the top-level CI set 33 passed with no known miss
(collide_shape passes since the chase read limit was fixed), and 16 of 16
planted faults caught.

On the shaping line, 499f7c7 adds the rule that a parking offer starts no
chase read, which lets the full-length shape_mix pass. Its clean-clone CI run
passed all seven stages in 1,176 s. Placed on four seeds, seed 1 reaches
`alloc_clk` 76.30 MHz but misses `tx_clk_l` at 147.43 MHz of 150, and seed 2
meets every clock at 77.27 MHz. Seeds 3 and 4 had not finished when this
record was written.

## Visit marks for the restamp sweep

The commits of this section are on the branch `restamp` and were not merged.
Release 1.1 keeps the sweep of 7f29c05, and the last paragraph gives the
reason.

On 7f29c05 the full-length shape_parked failed on ports 0 and 1 with
`LATE_RESTAMPS 4, the sweep was late`. One unshaped LLID alone on the ring and
backlogged is offered in every cycle, so the sweep got no S0 cycle and no merge
slot, and the four slow LLIDs parked beside it reached the 768-tick clamp.
Forcing a restamp for every LLID costs one cycle in 8, which the lone LLID's
4 % of margin over 40 M/s cannot pay.

Only a shaped LLID below its burst can be credited wrongly by an old stamp.
e0fe497 (*Specification*, Restamp sweep) gives each LLID a visit mark, and
e867313 builds it. Each write-back sets the mark when it leaves a shaped bucket
below its burst and clears it otherwise, a lent slot leaves it set, and the
flush scan and an allocator reset clear the whole map with the written-entry
maps. The map is a third instance of `grant_fresh`, which now writes a value
instead of always setting. The sweep passes over a clear mark without a cycle
and holds the scheduler for a set mark once 8 turns are owed. A pass that finds
its bucket at its burst takes the stamp of now even when its refill is not
trusted, so a bucket whose mark was clear never carries a stale stamp below its
burst. LATE_RESTAMPS now counts a clamped refill only when it leaves a shaped
bucket below its burst, because an idle full bucket now keeps any stamp.

### Grant unit

The new case backlog1-sweep keeps LLID 5 backlogged alone for 50,000 cycles,
parks LLIDs 1 to 4 for about 33,000 cycles at 0.001 quanta a quantum and leaves
LLIDs 100 to 163 idle below their burst. The case sweep now leaves LLIDs 64 to
1,023 below their burst after its rate window. Both check the gap between
sweep visits and the stored stamp of every LLID whose bucket word is below its
burst, and fail on any clamped refill below the burst. The 7f29c05 RTL built
with the e867313 testbench fails backlog1-sweep and passes sweep:

```
ERROR period 9792: llid 1 not restamped for 8783 cycles
sweep: 70 restamps, longest gap 6 cycles of 8720, at most 68 llids below their burst
sweep: oldest stored stamp 1023 ticks of 768
FAIL backlog1
```

Seed 1, `TB_JOBS=4 tb/unit/grant/run.sh`, 25 of 25 passed on 7f29c05 and 26
of 26 on e867313:

| Case | 7f29c05 | e867313 |
|---|---|---|
| backlog1 | 41.61 M/s, backlog 599 to 220 | 41.61 M/s, backlog 599 to 220 |
| backlog1-parkers | 41.43 M/s | 41.41 M/s |
| backlog64 | 52.34 M/s, below 256 at period 25,180 | the same |
| sweep, old case | 5,037 restamps, longest gap 8,203 cycles, stamp 668 ticks | not kept |
| sweep, 960 LLIDs below their burst | 7f29c05 RTL: 5,039 restamps, gap 8,203 cycles, stamp 707 ticks | 3,054 restamps, gap 8,203 cycles, stamp 707 ticks, 52.34 M/s |
| backlog1-sweep, 68 below their burst | 7f29c05 RTL: FAIL, stamp 1,023 ticks | 483 restamps, gap 8,247 cycles, stamp 667 ticks, 41.37 M/s |

shape-alone failed at first, because LLIDs 1 to 3 never send and the sweep no
longer writes them, so their read-back reported them unwritten. The check now
expects an idle LLID to read full, and unwritten until its first read-back.
The shape case prints the same parks and bounds as before, and ecc corrected
193 words against 195.

Each forced turn costs the lone LLID one offer. The same binary with
`+scenario=backlog1 +sweep +idle=N +seed=1` gives the table in the
*Specification* (Restamp sweep): 41.58 M/s with 4 set marks, 40.64 M/s with
260, and with 324 the queue grows at 40 M/s offered although 40.42 M/s was
granted while backlogged. With 924 the lone LLID carries 38.28 M/s. A port
with one LLID backlogged alone and more than about 260 LLIDs below their burst
therefore misses 40 M/s, where 7f29c05 met the rate and credited those LLIDs
wrongly instead. This is listed as a known issue.

`tb/unit/scrub/run.sh` passed 18 of 18 on both commits, with 72 of 157,819
grants moved in `same` on both. `tb/unit/replay/run.sh` passed 85 of 85 on
e867313 and was not run on 7f29c05.

### Top level

`TB_BUILD=build/tb TB_JOBS=3 TB_BUILD_JOBS=3 tb/top/run.sh` on e867313 passed
33 of 33 with no known misses in 1,329 s, the build included. Every port of
shape_parked reported LATE_RESTAMPS 0.

shape_parked at full length was run from that build as
`build/tb/obj/tb_top +scenario=shape_parked +seed=1 +long`, which is what
`tb/top/run.sh --long shape_parked` runs, without its rebuild and its 900 s
limit. It passed in 444 s:

```
[4068756.4 ns] port 0 shaping: PARKS 4, RELEASES 4, LATE_RESTAMPS 0, INDEX_ERRORS 0, listed 0, grants checked 80481
[4101956.4 ns] port 1 shaping: PARKS 4, RELEASES 4, LATE_RESTAMPS 0, INDEX_ERRORS 0, listed 0, grants checked 80481
SUMMARY shape_parked PASS sim 8731.6 us, sent 325718, delivered 325718, dropped 0, ... model errors 0
```

### Size and timing

`OOC_SEED=1 flow/ooc/run_ooc.sh grant_pipe clk 100 ...` with the file list at
the top of this record, flat synthesis and seed 1:

| RTL | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Sites | MHz |
|---|---:|---:|---:|---:|---:|---:|---:|
| 7f29c05 | 5,163 | 614 | 168 | 2,728 | 11 | 7,399 | 90.60 |
| e867313 | 5,398 | 613 | 200 | 2,815 | 11 | 7,824 | 87.80 |

Sites are LUT4 + 2 x CCU2C + 6 x DPR16X4. The marks cost 235 LUT4, 32
DPR16X4 and 87 flip-flops a slice, 425 sites, or about 1,700 on the device.
`grant_fresh` alone maps to 244 LUT4, 32 DPR16X4 and 87 flip-flops, so the map
is almost the whole cost, and the sweep's own logic is small. A map of 64 words
of 16 bits without the one-cycle clear maps to 147 LUT4 and 32 DPR16X4 in
isolation (not built). Its stale marks after a flush would cost visits only,
but the map would need an initial value for the four-state run. The worst
path of both runs ends at `s2_total` through the bucket forwarding of S1
(11.04 and 11.39 ns), and no mark or sweep signal is on it.

### Not run

Full-device synthesis and place and route, other seeds, the netlist runs, the
planted faults, `make shaping-rates`, the grant-pipeline model and
`flow/unit_budget.sh` were not run. A write that raises a profile's burst can
now credit up to 768 ticks at the new rate to an LLID whose mark was clear,
against 722.2 ticks before, and no test raises the burst of a full idle LLID.

### Not merged

The marks trade one miss for another. The release RTL meets 40 M/s with a
lone backlogged LLID and under-credits parked slow LLIDs beside it, and the
marks credit them correctly but cost the lone LLID its rate once more than
about 260 LLIDs are below their burst. They also add about 1,700 sites to a
device at 82.6 % whose `alloc_clk` margin on seed 1 is 0.03 ns. The sweep
was left as it is for release 1.1, and the late restamps stand in the known
issues.

