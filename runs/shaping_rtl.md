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
leaves only registers in front of the compare. That was not built.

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

The LUT4 growth of about 2,970 a slice is far above the tenth of the allocator
and scheduler (893 of the 8,933 LUT4 a slice in the release 1.0 baseline).
`flow/unit_budget.sh`, which splits the figure by unit, was not run on the
shaping RTL. Within the grant unit the largest additions are the bucket sums
of S2 in two copies (the pass's own bucket and the pass just ahead), the
calendar's due-tick pipeline with its variable shift, the calendar's slot
heads and insertion queue in distributed RAM, and the 64-profile table.

## Tests

| Suite | RTL | Result |
|---|---|---|
| grant unit suite, `tb/unit/grant/run.sh` | bfd4fd5 | 20 passed, 0 failed |
| scrub unit suite, `tb/unit/scrub/run.sh` | bfd4fd5 | 18 passed, 0 failed |
| top-level CI set, `tb/top/run.sh` | 75f3741 | 22 passed, 0 failed, no known miss |
| top-level CI set and nine shaping scenarios of the shaping testbench | bfd4fd5 | CI set 22 passed; shape_mix, shape_slow, shape_idle passed; shape_alone, shape_fast, shape_parked, shape_ecc, shape_flush, collide_shape failed |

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
