# Shaping testbench first runs

The reference model took the peak-rate shaping of the *Specification* (Peak-rate shaping) and the top-level testbench took nine shaping scenarios. Every grant of every scenario is checked against the model's bucket of its LLID, which holds *B* plus one tick of credit and fills continuously at the profile's rate, so a grant fails exactly where the bound `r x (interval + 128) + B + one frame` would be broken. The scenarios were run on the RTL of release 1.0, which has no shaping, and on a scratch merge of this branch with the shaping RTL as it stood at 73c3ef3.

## Reference model

`tb/ref/run.sh` on 9bd2f00: 118 unit tests passed, and each of the eight planted errors in a copy of `ref_model.cpp` (bucket cap, reciprocal rounding, shortfall rounding, burst flag, stamp clamp, parked offer, level 0 release tick, the bound's tick of credit) made its named test fail.

The serial rate runs serve one backlogged LLID alone on its ring with the specification's passes, the restamp sweep every 8,192 cycles and the calendar, with real time driven by allocator cycles. `test_ref --rates` (the first step of `make shaping-rates`) gave:

| Rate R | Frame | Frames | Window | Worst window | Mean of r | Parks | Late restamps |
|---:|---:|---:|---:|---:|---:|---:|---:|
| 1 (47.7 kb/s), burst 256 | 193 quanta | 120, about 31 s | 100 frames | below 0.0001 % | 1.00000 | 1,010 | 0 |
| 20,972 (1 Gb/s), burst 4,096 | 190 quanta | 20,000 | 100 frames | 0.032 % | 1.00000 | 19,980 | 0 |
| 524,288 (25 Gb/s), burst 32,768 | 190 quanta | 200,000 | 250 frames | 0.298 % | 1.00000 | 148,192 | 0 |
| 524,288, burst 32,768 | 190 quanta | 200,000 | 100 frames | 1.006 % | 1.00000 | 148,192 | 0 |
| 1,048,576 (50 Gb/s), burst 32,768 | 190 quanta | 200,000 | 100 frames | 0.668 % | 1.00000 | 0 | 0 |

No grant broke the bound. At 25 Gb/s a window of 100 frames of 190 quanta misses 1 % by 0.006 %, inside the specification's own bound `D / (N x q)` of 2.2 % (D is 420 quanta at r = 1), because frames of 190 quanta are shorter than the 448 quanta a frame that the 1 % claim needs. Windows of 250 frames meet 1 %. At 50 Gb/s the channels, not the bucket, limit the LLID. With the sweep left out, the LLID at R = 1 is granted twice in 64 s, because every level 2 release lands a multiple of 1,024 ticks after the last refill and adds nothing, which is the failure of review row U4.

## Release 1.0 RTL

The testbench was built from f5e5ca6 in 1,869 s on a loaded machine. The shaping commits after it change only the probes, which this RTL does not compile, and the wait after profile writes. Because `tb/top/run.sh` rebuilds first, the binary was run directly, one or two scenarios at a time. All 22 scenarios of release 1.0 passed with the shaping check active on every grant (smoke 29 s, ecc 355 s, collide_flush23 213 s the longest), so the model changes nothing for LLIDs at profile 0.

| Scenario | Result | Model errors | Bench errors | Why it fails here |
|---|---|---:|---:|---|
| shape_mix | known miss | 12 | 29 | LLIDs 732 and 860 granted 38 quanta past their bucket, no profile registers |
| shape_parked | known miss | 99 | 58 | nothing parks, 4,510 drops once the 990 LLIDs filled the pool |
| shape_alone | known miss | 4,841 | 24 | 10 M/s granted against a 6.25 Gb/s profile |
| shape_slow | known miss | 0 | 13 | three frames granted at R = 1 inside the model's settle time, no read-back |
| shape_fast | known miss | 2,499 | 17 | 20 M/s granted against a 12.5 Gb/s profile |
| shape_ecc | known miss | 0 | 409 | no bucket, link or index word to plant into |
| collide_shape | known miss | 104,304 | 10 | 820 M quanta/s granted against a 30 Gb/s profile |
| shape_idle | known miss | 0 | 43 | profile registers read 0 |
| shape_flush | known miss | 60 | 87 | nothing parks or reads back |

shape_slow showed that the model's looser setting after an index write (4,096 real-time quanta then) covered the first frames. The scenarios now wait 8 us after their profile and index writes, and the settle time is 2,048 quanta.

## Shaping RTL at 73c3ef3

A scratch merge of this branch at dfc2e42 with the shaping RTL at 73c3ef3 was built in 2,107 s with the probes compiled (`OLT_SHAPING`, from `rtl/alloc/calendar.sv`), and smoke and the nine shaping scenarios were run (`tb/top/run.sh smoke shape_slow shape_idle shape_alone shape_fast shape_mix shape_parked shape_ecc collide_shape shape_flush`). smoke passed. No grant of any scenario broke the bound, no event found an LLID already on the ring or in the calendar, and no chase context held a parked LLID. The profile registers read back as the model formed them, reciprocals included, and INDEX_ERRORS counted the one planted index of each port.

| Scenario | Grants checked | Parks | Model errors | Bench errors | What failed |
|---|---:|---:|---:|---:|---|
| shape_mix | 7,208 on port 0 | 15 | 0 | 13 | LATE_RESTAMPS 30 on port 0, read-back |
| shape_parked | 6,479, 6,479, 5,914 | 34, 33, 164 | 0 | 32 | port 2: 32 of 990 LLIDs listed, 6.79 M/s delivered of 40, 4,437 drops; LATE_RESTAMPS 4 and 71; read-back |
| shape_alone | 1,699 to 1,796 a port | 230 to 246 | 0 | 24 | 1.006 to 1.015 of the rate, read-back |
| shape_slow | 7 | 36 | 0 | 13 | read-back only; two frames of three granted at R = 1 |
| shape_fast | 373 to 6,799 | 0, 157, 268 | 0 | 17 | 1.021 and 1.015 of the rate, read-back |
| shape_ecc | 3,350 to 8,497 | 0 | 0 | 33 | no flush from the double-bit link word, read-back |
| collide_shape | 57,021 and 51,098 | 4,830 and 5,328 | 0 | 5 | PARKS 5,328 where the probes saw 5,336 on port 1, 199,266 drops, 211 queued at the end of the drain |
| shape_idle | 40 a port | 0 | 0 | 16 | read-back only; worst latency 403 ns |
| shape_flush | 4,890 to 5,550 | 117 to 118 | 0 | 26 | read-back, a record first after the allocator reset |

The RTL differs from the *Register map* in one place. LLID_SELECT reads only the selection, and LLID_PROFILE, LLID_BUCKET and LLID_STATE read 0, because no read-back is built. Every read-back check therefore failed.

Three results are open against the RTL. LATE_RESTAMPS counted 30, 4 and 71 elapsed times taken as 768 ticks, which the *Specification* (Restamp sweep) rules out while the sweep runs. On port 2 of shape_parked only 32 of the 990 LLIDs sent past their burst were on the calendar's lists, the rest stayed on the ring, and the ten unshaped LLIDs were held to 6.79 M/s, which is the case of review row U2. In collide_shape PARKS fell 8 short of the parked outcomes that the probes saw on port 1.

Four failures were the testbench's. shape_alone and shape_fast began measuring 20 us after the traffic started, while up to 2,048 quanta of burst were still in the bucket, so they read 0.6 to 2.1 % above the rate, and they now wait 100 and 120 us. shape_ecc planted its double-bit link word in an LLID that was not parked, which only the scrub would read within 60 us, and it now plants in two parked LLIDs and drains the calendar with a profile write. shape_flush armed its flush-notice watch before holding the allocator reset, unlike the resets scenario, so a record sent before the reset could be taken as the first block. It now arms it at the release, and whether the RTL sends the notice first with LLIDs parked is still to be seen. collide_shape sent 820 M quanta/s against a 30 Gb/s profile, which filled the pool, and its last profile left the drain too slow for 300 us. It now sends 35 M/s against 45 Gb/s and drains at profile 0. These changes (fb1b6f6, 89ddc31) were not run on the shaping RTL within this work.

The model takes the stamp of a bucket not written since a flush as the tick of the pass that reads it. The *Specification* (Bucket) says only that such a bucket reads as full and takes no refill, and a stale stamp kept through that pass would credit up to 767 ticks that were never waited at the next pass.

## Second run on the shaping RTL

The same scratch merge with the fixes above (7ea2d1c with 73c3ef3) was built again and shape_alone, shape_fast, shape_ecc, collide_shape, shape_flush and shape_slow were run. No grant broke the bound and no ring or calendar event was out of place. shape_alone granted 0.999 of its rate on all four ports, and shape_fast 1.002 at 25 Gb/s and 1.000 at 12.5 Gb/s, all within 1 %. collide_shape reached the weight bin on both ports with 573 and 673 parks and releases, 4,516 drops and no model error, and PARKS matched the probes. shape_flush now sees the flush notice first after the allocator reset. Apart from the read-back, which is not built, the only failure was in shape_ecc, where chase context 0 of port 2 held LLID 900 for at least 19 cycles after it parked, past the 16-cycle allowance for its merge slot. Whether that is a context kept through the wait or a slow merge slot was not looked into.

## shape_parked and shape_flush on the merged shaping work

Both were built with `TB_VFLAGS="--assert -CFLAGS -O0"` on the shaping RTL of 8822a75 with the testbench changes below, seed 1.

shape_flush compared each side's time base with a base of zero, because it never took the offset that clockstop takes before its first stop, so it read the start offset of 462 forwarded-clock cycles on both sides as an error. It now takes the offset first (`take_time_base`) and passes: 20,858 sent, 477 dropped, relock 13.69 us, no model or bench error.

shape_parked checked the calendar 20 us after its last frame was sent. At the minimum weight a frame of 1,000 bytes needs two visits, and a turn of 990 LLIDs takes 13.2 us, so only 29 of the 990 LLIDs had spent their burst and parked by then. The other 961 stayed on the ring, held the ten unshaped LLIDs to 6.77 M/s and filled the pool. The scenario now polls the calendar for up to 300 us, and all 990 park (992 parks). Port 2 then carries 40.00 M/s with 1,006 descriptors waiting and no drop, and ports 0, 1 and 3 carry 40.02, 40.02 and 40.00 M/s.

```
[1846696.4 ns] port 2: 990 llids listed in the calendar, 992 parks
[2006696.4 ns] port 2 rate: offered 39.99 M/s, delivered 40.00 M/s, waiting 1006
```

It still fails after the profile write that makes the 990 LLIDs unshaped: not every parked LLID is granted within the allowance. The allowance took one offer for each LLID ahead, while a frame of up to 1,518 bytes needs three visits at the minimum weight, so it now allows three turns, and the scenario still fails at 89.3 us. The cause was not found. `tb/top/known_misses.tsv` lists shape_parked and collide_shape with their causes and takes shape_flush off. shape_mix, shape_slow, shape_fast and shape_idle passed on the RTL of 4ea9b8a and stay listed, because they were not run after the later RTL changes, and the whole CI set was not run on this line.

## shape_parked after the profile write

The release of the 990 parked LLIDs of port 2 was never late. The testbench's allowance was. It counted three ring turns for each LLID and no time on the channels, but the channels cannot carry the frames in that time. A frame of 1,000 bytes is ceil((1,000 + 20) / 8) = 128 quanta, and the two channels carry 2 quanta a real-time quantum, 781.25 quanta/us. The 990 waiting frames (126,720 quanta) therefore need 162.2 us of channel time, against an allowance of (2,600 + 3 x 1.33 x 990) / 75 + 2 = 89.3 us. The three visits a frame were wrong as well. A release offer starts the deficit at the weight, so it grants the cached head as soon as a channel has room.

Temporary probes on port 2 (not committed) were added to a build of 5d74452 and followed the drain, the ring, every offer and its outcome, and the grants. The cycles count from a mark set just before the profile writes.

```
c118   profile rate write lands, drain starts with 990 listed and the ring empty
c1253  last of the 990 LLIDs released (1,135 cycles after the write)
c1398  drain ends, calendar empty, 884 LLIDs on the ring
c2000  ring 835 | offers 375, idle 125, grants 42 | STAY 333 | quanta 5,376 | no grant with both channels closed 333, with one open 0
c3000  ring 754 | offers 375, idle 125, grants 40 | STAY 335 | quanta 5,120 | no grant with both channels closed 335, with one open 0
parks with the head cached 992 of 992, release offers with the head cached 992 of 992
```

Every LLID kept its head cached through its wait, and every offer that had a cached head and a positive deficit but granted nothing found both channels closed. The port granted 5,120 quanta every 500 cycles (768 quanta/us, 98 % of the channels), one frame of 128 quanta every 12.5 cycles, so first grants came at a steady 80 LLIDs every 1,000 cycles. 452 LLIDs had no grant 6,700 cycles (89.3 us) after the mark. The calendar (`rtl/alloc/calendar.sv`) and the grant pipeline meet the *Specification* (Profile and index writes), and no RTL was changed.

`unpark_profile` in `tb/top/tb_shape.svh` now checks the specification's bound directly. The shaping probes time the first profile or index write to land and each release, and every parked LLID must be back on the ring within 2,600 cycles of that write. A netlist run has no probes and skips this check. The grant check allows the drain bound, one offer of 1.33 cycles and one frame of channel time for each LLID, 2,600 / 75 + 990 x (1.33 / 75 + 128 / 781.25) + 2 = 216.4 us on port 2, and 37.7 us for four frames of 1,518 bytes (193 quanta) on ports 0 and 1. Each LLID takes one frame a visit at the reset weight of 64 quanta, so one frame of each LLID ahead is the most that the channels carry before the last LLID's first grant.

Note that the *Interface* (Requests that meet, a profile or index write and a parked LLID) says that an LLID made unshaped is granted at its release offer. That holds only when a channel has room. On port 2 most release offers found both channels closed and the LLID was granted at a later offer of the same visit.

| Check on port 2 of shape_parked | 5d74452 | 56078fe |
|---|---|---|
| Last parked LLID back on the ring | 1,135 cycles after the write (probe), not checked | 1,135 cycles, bound 2,600 |
| Every parked LLID granted | no, 452 without a grant at 89.3 us | yes, after 161.40 us, allowance 216.4 us |
| Result | FAIL, bench errors 1 (known miss) | PASS, model and bench errors 0 |

```
[2177456.4 ns] port 2: every parked llid granted 161.40 us after the profile write
[2177456.4 ns] port 2: 990 of 990 parked llids back on the ring within 2600 cycles of the write, the last after 1135
```

Ports 0 and 1 released their four LLIDs after 149 cycles, and shape_flush, which calls the same task, passed with 151 cycles on every port. Both scenarios were run on the tree of 56078fe with `TB_BUILD=build/tb TB_VFLAGS="--assert -CFLAGS -O0" TB_JOBS=2 TB_BUILD_JOBS=3 TB_TIMEOUT=2400 tb/top/run.sh shape_parked shape_flush` (795 s and 443 s).

The four scenarios that had not been run since 4ea9b8a were run on 5d74452 with `TB_BUILD=build/tb TB_VFLAGS="--assert -CFLAGS -O0" TB_JOBS=4 TB_BUILD_JOBS=4 tb/top/run.sh shape_parked shape_mix shape_slow shape_fast shape_idle`. shape_mix and shape_parked reached the 900 s limit of `tb/top/run.sh` in that run on a loaded machine. shape_mix was run again alone from the same binary (`build/tb/obj/tb_top +scenario=shape_mix +seed=1`) and passed. All four left the known misses.

| Scenario | Result on 5d74452 | Simulated | Wall |
|---|---|---:|---:|
| shape_mix | PASS, 0 model and 0 bench errors | 2,805.8 us | 711 s alone, time-out at 900 s with four running |
| shape_slow | PASS | 874.5 us | 377 s |
| shape_fast | PASS | 596.5 us | 278 s |
| shape_idle | PASS, worst latency 400 ns | 1,502.8 us | 483 s |

The whole CI set, other seeds and netlist runs were not run. shape_mix and shape_parked take 700 to 970 s at -O0 with assertions, close to the 900 s default limit of `tb/top/run.sh`.

## Where each shaping requirement is tested

The clean-clone CI run of d8d41be on the shaping line passed all seven stages
in 1,062 s: unit suites 10 of 10, the top-level CI set 32 passed with
collide_shape as its only known miss, synthesis and pack, and 11 planted faults
caught. The top-level testbench was built with its scenario code at `-O0` and
`-O1` and the design at `-O2` in 172 s. Before, one coroutine of 176,709 lines
that Verilator makes from the inlined scenarios took g++ 2,714 s at `-O2`, and
the CI run of 5d74452 ran 3,035 s with its planted-fault baselines timed out.

| Requirement | Test | Result on d8d41be |
|---|---|---|
| Every release 1.0 scenario with every LLID on profile 0 | the 24 scenarios of the release 1.0 CI set | passed |
| No grant above `r x (interval + 128) + B + one frame` | the reference model's bucket check on every grant of every scenario; grant unit case `shape` and its failing twin `shape-tight` | no miss; `shape-tight` fails as it must |
| 1,000 shaped LLIDs at 40 M/s with no drop | shape_mix (short length in CI) | passed, 28,805 of 28,805 delivered |
| 990 parked and 10 unshaped LLIDs at 40 M/s; four slow parked LLIDs beside one backlogged unshaped LLID, no parked LLID in a chase context | shape_parked with the chase-context probe on every cycle | passed |
| One shaped LLID alone parks with offers in flight; at most once on the ring or in the calendar | shape_alone with the ring and calendar probe on every cycle; the calendar's own double-insertion assertion | passed |
| A long-idle LLID finds a full bucket; slowest and fastest rates within 1 % over 100 frames | shape_slow, shape_fast; `make shaping-rates` for the full-length runs | CI scenarios passed; full-length runs not made on this line |
| Single-bit errors in bucket and link words at 40 M/s; double errors flush one slice; writes meeting offers and parked LLIDs | shape_ecc; collide_shape | shape_ecc passed; collide_shape is a known miss |
| At least 100 forced dual grants of one shaped LLID with each third update | collide_shape | known miss, 29 and 32 dual grants in the weight bin |
| Idle latency under 1 us with a full bucket; link loss, allocator reset and stopped clock with LLIDs parked | shape_idle, shape_flush | passed, worst idle latency 400 ns |
| Planted faults in the shaping and calendar logic | rows F014 to F018 (run record *Planted faults in the shaping logic*), F016 and F018 judged by the top-level shaping scenarios, the rest by the grant unit suite | F015, F016 and F018 caught, F018 by the top level only; F014 and F017 missed from fa2663b until b1738b1, whose `calendar` and `events` grant unit scenarios catch them |
| Restamp gap within the clamp under a 64-LLID backlog | grant unit case `sweep` | passes since the sweep borrows idle merge slots (8d9d46a), longest gap 8,200 cycles of 8,720 and oldest stored stamp 667 ticks of 768; it was an expected failure at 17,088 cycles before. A single backlogged LLID alone on its ring still stops the sweep (21 visits in 30,442 cycles in a copy of `backlog1` with the check, not committed) |

The clean-clone CI run of f971247, which adds the statistics and register
block cuts, the park decision per grant count and the release queue as a run
of ones, passed all seven stages in 1,072 s with the same scenario results
(collide_shape 29 and 32 dual grants). It ran before the rows F014 to F018
were merged.

The clean-clone CI run of e533d68, which adds the carry-chain map, the link
check a cycle after the read, the restamp sweep on lent merge slots and the
grant unit scenarios `calendar` and `events`, passed all seven stages in
1,330 s on a machine that two place-and-route runs and other builds shared:
unit suites 11 of 11 (the new flow suite 4 of 4, the grant suite 23 of 23),
the top-level CI set 32 passed with collide_shape as its only known miss
(bench errors 2, the weight-bin dual grants), synthesis and pack, and every
planted fault caught (16 active rows of F001 to F018).

The clean-clone CI run of 3d77ce7, which adds the S2 grant decision formed
from registers, passed all seven stages in 1,201 s while a four-seed
place-and-route run shared the machine: unit suites 11 of 11 (grant 23 of 23,
replay 85 of 85), the top-level CI set 32 passed with collide_shape as its
only known miss, synthesis and pack, and 16 of 16 planted faults caught.

## Full-length shaping runs

`make shaping-rates` on 8859f69 (`TB_JOBS=2 TB_BUILD_JOBS=2`) passed the reference model's rate runs and shape_slow, and failed shape_fast, shape_alone and shape_mix, whose CI lengths pass. The three failures had three causes, and each fix is a commit of its own.

### End checks of shape_alone made before its drain ended

The lone LLID of each port is sent 10 M/s of 64-byte frames (11 quanta) against its 6.25 Gb/s profile, which grants 97.7 M quanta/s or 8.9 M frames/s, so its queue grows by 1.1 M/s. After the 2,100 us of traffic of a full-length run about 2,350 frames wait, which take about 265 us to drain, and the scenario waited 200 us. The drain gave up with 499 frames still waiting on each port, and the end checks ran while the LLID still parked and released. PARKS and RELEASES were read 1.2 us apart and moved in between (port 0 read 5,220 and 5,223, and the probes later counted 5,234 and 5,233), and the read-back caught the LLID parked. The RTL was right, and the testbench waited too little for its own full-length queue.

bcbe0a0 lets the drain take up to 400 us at full length. It ended at 2,398.2 us, 266 us after the window, and PARKS, RELEASES and the probes agree on every port (5,324, 5,324, 5,322 and 5,322).

### Three reads ahead for a shaped LLID with nothing cached in shape_fast

Port 0's LLID, shaped to the port's 50 Gb/s with a burst of 32,768, was granted about 37.4 M/s of the 40 M/s sent, so its queue grew by 2.6 a microsecond until the pool filled near 1,650 us. The *Specification* (Chase) limits a shaped LLID's reads to the lower of its deficit's and its bucket's limits. An LLID alone on the ring gets 4 from its deficit, but the bucket gave 4 only when a head was still cached after the offer. A backlogged LLID granted two frames a cycle often has nothing cached, and in the grant unit's backlog1 with its LLID shaped this way 16,934 of 32,953 requests got 3. With three descriptors ahead one LLID is granted about 3/7 of a descriptor a cycle rather than 4/7.

95f0ca0 changes the S3 condition for a bucket limit of 4 in `grant_pipe.sv` from `s3_entry.head_valid && ahead_cached_reaches` to `s3_entry.head_valid ? ahead_cached_reaches : reaches(SUM_W'($signed(s3_level)), '1)`. With nothing cached, a level above 1,023 quanta (the largest frame) therefore also gives 4. A head granted from such a level leaves the bucket above zero, so the LLID is still granted twice before it can park, which is what the limit of 4 rests on. The Chase table states the new row.

### Merge slots of shape_mix kept waiting by an LLID alone on the ring

A trace of port 0 at the first miss shows LLID 732 parked with one descriptor queued and none cached, and its parking offer asked the chase for that descriptor, as the limit of 2 allows. The read returned and the merge request followed four cycles later, but LLID 785 was alone on the ring at the time and was offered in each of the next eight cycles, so the merge slot came only when 785 drained, 19 cycles after the park. A merge slot takes only a cycle without an offer (*Specification*, Chase), and an LLID alone on the ring is offered in every cycle (*Specification*, Scheduler), so nothing bounded the wait. With four slow LLIDs parking beside one backlogged LLID, the case of review row U2, the contexts stay with parked LLIDs for as long as that LLID stays backlogged.

242b314 adds a 3-bit `merge_wait` in the P stage of `grant_pipe.sv`, counting cycles while `merge_valid` is set and cleared when it is not. `merge_hold = merge_valid && merge_wait[2]` is ORed into `pipe_hold`, which stops the scheduler's offer in that cycle, so `p_merge` takes it, and the hold lasts until no merge is requested. The new grant unit case `backlog1-parkers` sends four LLIDs at 0.005 quanta a real-time quantum and a burst of 64 quanta four 256-byte frames every 4,000 cycles beside the backlogged LLID 5, and fails when a context holds a parked LLID more than 16 cycles after its park.

shape_mix at full length still fails. Its probe finds a parked LLID in a context 17 or 18 cycles after the park in 10 cycles of the run (161 before), at LLIDs 48, 456 and 14, without an LLID alone on the ring. There the parking offer's own two reads meet port B turns and other merges first. The *Specification* gives no bound for this wait, and the 16 cycles are the testbench's own figure, so neither was changed. A parking offer that starts no chase would remove these reads, at the cost of a later first grant after the release, and it was not tried. The same check runs in every grant unit case but fails only in `backlog1-parkers`, and on 242b314 it reports holds of up to 18, 23 and 19 cycles in shape, calendar and events, where the store also refuses reads at random.

### Figures

| Run | 8859f69 | 242b314 |
|---|---|---|
| shape_alone, full length | FAIL, 12 bench errors | PASS |
| shape_fast, full length | FAIL, port 0 dropped 1,386 | PASS, port 0 no drop |
| shape_mix, full length | FAIL, 161 context cycles past 16 | FAIL, 10 context cycles past 16 |
| shape_slow, full length | PASS | PASS |
| grant unit backlog1-peak (one LLID at 50 Gb/s) | 36.44 M/s, FAIL | 41.30 M/s |
| grant unit backlog1-parkers | 9,927 context cycles past 16, FAIL | none, longest 16 |
| grant unit backlog1 (unshaped) | 41.61 M/s | 41.61 M/s |

The grant unit figures before the fixes are from the new cases run on the RTL of 8859f69 and bcbe0a0. `TB_JOBS=3 TB_BUILD_JOBS=2 make shaping-rates` on 242b314 (build/shaping_rates) printed:

```
  R 1, 193-quanta frames: 121 grants, 1010 parks, 1009 releases, 0 late restamps, worst window 0.0000 %, mean rate 1.00000 of r, 0 quanta over the bound
  R 1048576, 190-quanta frames: 200001 grants, 0 parks, 0 releases, 0 late restamps, worst window 0.6676 %, mean rate 1.00000 of r, 0 quanta over the bound
  R 524288, 190-quanta frames, 250-frame windows: 200001 grants, 148192 parks, 148192 releases, 0 late restamps, worst window 0.2977 %, mean rate 1.00000 of r, 0 quanta over the bound
  R 524288, 190-quanta frames, 100-frame windows: 200001 grants, 148192 parks, 148192 releases, 0 late restamps, worst window 1.0056 %, mean rate 1.00000 of r, 0 quanta over the bound
  R 20972 (1 Gb/s), 190-quanta frames: 20001 grants, 19980 parks, 19979 releases, 0 late restamps, worst window 0.0320 %, mean rate 1.00000 of r, 0 quanta over the bound
122 passed, 0 failed
[2132180.0 ns] port 0 llid 40 granted 195338 quanta over 2000.0 us at R 131072, 1.000 of its rate
[2148980.0 ns] port 1 llid 61 granted 781090 quanta over 2000.0 us at R 524288, 1.000 of its rate
[2148980.0 ns] port 2 llid 62 granted 390610 quanta over 2000.0 us at R 262144, 1.000 of its rate
[3333220.0 ns] port 0 rate: offered 40.00 M/s, delivered 39.97 M/s, waiting 88
[3333220.0 ns] port 1 rate: offered 40.00 M/s, delivered 40.00 M/s, waiting 16
```

Ports 1 to 3 of shape_alone read the same 195,338 quanta as port 0, and ports 2 and 3 of shape_mix the same as port 1. Port 2 of shape_fast dropped 581 descriptors, because it is sent 20 M/s against a 12.5 Gb/s profile, and the scenario checks drops on ports 0 and 3 only.

The grant unit suite (`tb/unit/grant/run.sh`) on 242b314 passed 25 of 25. The top-level CI set (`TB_BUILD=build/tb TB_JOBS=2 TB_BUILD_JOBS=2 tb/top/run.sh`, two jobs because shape_mix still ran beside it) on 242b314 passed 32 scenarios, and collide_shape passed while it was listed as a known miss, with 100 and 101 dual grants in the weight bin of ports 0 and 1 against 29 and 32 before, which the script counts as a failure. The same scenario reaches 26 and 39 on 8859f69 and 100 and 100 on bcbe0a0, so the chase limit of 95f0ca0 is what keeps the shaped LLID's queue from emptying, and collide_shape is taken off the list of known misses.

Not run: synthesis, place and route and the netlist runs of the new hold. The hold adds a 3-bit counter and one OR term to the scheduler's hold input, and its timing was not measured.

## No chase read from a parking offer

On 242b314 the offer that parked a shaped LLID still asked the chase for up to two descriptors, the limit of 2 for a bucket not above zero. Those reads were sized after the park, waited for port B behind the chains of the other contexts, and then needed a merge slot of their own, so shape_mix at full length held LLIDs 48, 456 and 14 in a context for 17 and 18 cycles after their parks. The 16 cycles that the testbench allowed were its own figure, and the *Specification* gave no bound.

846ee21 gates the chase request of S3 with the park, `.req_valid (s3_chase && !park_event)` in `grant_pipe.sv`, so the parking offer starts no read, as the offers in flight behind it already did. What the context still holds was asked for by earlier offers, whose limits leave at most two descriptors outside the cache. The *Specification* (Chase) now derives the bound from the last request at cycle -1: three reads on cycles 1 to 3, the landing on cycle 5, the merge request on cycle 7, the scheduler held from cycle 11, the merge slot after the other three contexts on cycle 14, and the take in S3 on cycle 18. Every cycle that the context's reads lose to port B or its held merge slot loses to a scrub, read-back or view hold adds one. A parking offer that reads gives 19 cycles with nothing lost. The cost is that a parked LLID whose cache was left empty grants nothing at its RELEASE offer and is granted at its next one.

082cf09 makes both probes check that bound. Each keeps a count of lost cycles per parked LLID from the chase's `credit`, `link_only_next`, `issued`, `reading`, `landing` and `rd_valid` and the pipeline's `merge_hold` and `p_merge`, and reports a miss when a context is still busy more than 18 cycles plus that count after the park. Because lost cycles are now counted, every grant unit case fails on a miss, not only `backlog1-parkers`. With this check, the grant unit suite on the RTL of d729bdf (built from an export of that commit with the testbench of 082cf09) passed 24 of 25, and `events` failed with

```
  ERROR period 32402: chase context 3 holds llid 3, parked 19 cycles ago with 0 lost
  parking: 3786 parks, a parked llid in a chase context for at most 19 cycles, 19 without the lost ones, 1 cycles past 18 and the lost
```

`events` is therefore the short case that fails on the old rule and passes on the new one, and no new case was added. `backlog1-parkers` passes on both, with a longest hold of 16 cycles before and 11 after.

| Grant unit case, seed 1 | Longest hold, d729bdf | Less lost cycles, d729bdf | Longest hold, 846ee21 | Less lost cycles, 846ee21 |
|---|---|---|---|---|
| backlog1-parkers | 16 | 16 | 11 | 10 |
| shape | 18 | 17 | 15 | 13 |
| shape-alone | 13 | 11 | 11 | 10 |
| calendar | 23 | 16 | 11 | 11 |
| events | 19, FAIL | 19 | 14 | 13 |
| backlog1-peak | 6 | 6 | 6 | 6 |

The grant unit suite (`tb/unit/grant/run.sh`) passed 25 of 25 on 082cf09. On 846ee21, seeds 2 to 6 of `events` held a parked LLID at most 14 to 16 cycles, and 18 to 21 on d729bdf, none past the bound.

The grant unit out of context at 100 MHz on seed 1 (`OOC_SEED=1 flow/ooc/run_ooc.sh grant_pipe clk 100 ...` with the file list of the release run) reached 88.75 MHz on d729bdf, on the path from `s1_llid` to `s2_total`, and 95.31 MHz with the gate of 846ee21 (before its comment was added), on the path from `s3_nodes_pick` to the dequeue table's write data. The gate sits behind flops ahead of the chase's request sizing, so the difference is placement. The unit grew from 5,162 to 5,172 LUT4 and from 613 to 614 CCU2C, with 2,728 flip-flops on both.

The grant-pipeline model still plans a burst with a limit of 2 in its parking branch. A copy without that burst, whose cover became an LLID that parks with its chase under way, ran as grant_park with one thread (`MODEL_THREADS=1 MODEL_TIME_LIMIT=1200 model/run.sh grant_park`) and was stopped at 1,200 s after 1,350,000 states with 98,653 still queued and no error reported, against 890,910 states in all for the committed model. It was not committed, and the model check of the new rule is still open.

The top-level CI set (`TB_BUILD=build/tb TB_JOBS=3 TB_BUILD_JOBS=3 tb/top/run.sh`) on 082cf09 passed 33 of 33 with no known misses, and shape_parked reported no context miss on any port. The planted faults F004, F015 and F017 (`python3 flow/faults/run.py --ids F004,F015,F017 --jobs 1`) were all caught, by `backlog1-parkers`, `shape` and `events`, on lines that the change left in place.

`TB_JOBS=3 TB_BUILD_JOBS=3 make shaping-rates` on 082cf09 passed the reference model's rate runs (122 passed) and shape_slow, shape_fast, shape_alone and shape_mix at full length, and failed shape_parked.

| Full-length run | 242b314 | 082cf09 |
|---|---|---|
| shape_mix | FAIL, 10 context cycles past 16 | PASS, 324,796 of 324,796 delivered, no context miss, 753 s |
| shape_alone | PASS | PASS, 83,998 delivered |
| shape_fast | PASS | PASS, port 0 no drop |
| shape_slow | PASS | PASS |
| shape_parked | not run | FAIL, 2 bench errors, no context miss |

shape_parked fails on ports 0 and 1 with `TB ERROR at 4068756.4 ns: port 0: LATE_RESTAMPS 4, the sweep was late` and the same on port 1, where one backlogged LLID is alone on the ring beside four slow parked LLIDs. The same scenario at full length on the RTL and testbench of d729bdf (`tb/top/run.sh --long shape_parked` from an export of that commit) fails in the same way with the same figures, so the failure comes before this change. It is the lone backlogged LLID that stops the restamp sweep, as found with `sweep` above, and it is left open.

Not run on 082cf09: the replay unit suite, synthesis of the whole design, place and route and the netlist runs. The scrub unit suite passed 18 of 18, and the grant unit suite passed 25 of 25.

