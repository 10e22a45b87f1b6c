# perugia-olt envelope allocation FPGA

Envelope allocation FPGA of a four-port 50G-EPON OLT line card, written in
SystemVerilog for the LFE5U-85F-8BG756 and built with the open ECP5 flow
(yosys with `read_slang`, nextpnr-ecp5, ecppack). Each of the four port slices
takes frame descriptors from its MAC ASIC over a four-lane LVDS link, queues
them per LLID in a 4,096-node SECDED store, grants them to the two channels of
its port in one pipeline, packs the grants into envelopes and returns envelope
records over a second LVDS link. A control block gives the host CPU register
access over QSPI.

## Test command

```
bash .ci/run        # installs packages, then runs: make ci
```

`make ci` (`flow/ci.sh`) lints the RTL with Verilator and slang, checks the pin
constraints and flow settings, runs every unit testbench and the reference
model's own tests, runs the top-level testbench on its 55 CI scenarios,
synthesizes the whole design, packs it for the device, and plants the faults
drawn in `flow/faults/faults.tsv`, each of which must be caught. A scenario
listed in `tb/top/known_misses.tsv` still runs, and its failure is printed as a
known miss instead of failing CI, while its passing fails CI until the list is
updated. Four unit cases run in the same way (`same_strict` in the scrub
suite, `shares-window2`, `shares-window8-2` and `walk-16-1` in the grant
suite), each a fault listed in the known issues.

| Target | What it does |
|---|---|
| `make pnr SEED=n` | full-size place and route on one seed, with the crossing check and a placement picture, in `build/pnr/seedn/` |
| `make pnr-seeds` | the committed seed and three others |
| `make model` | the Murphi protocol models of the hand-off and the grant pipeline, and the grant pipeline with the shaping's parked outcome (Debian package `rumur`) |
| `make ooc` | out-of-context timing of each unit at a third above its clock |
| `tb/top/run.sh --long <scenario>` | full-length top-level runs |
| `make rates` | full-length runs of the four 40 M/s scenarios with a per-port rate check (`runs/rates.md`) |
| `make coverage` | the CI scenarios with Verilator line coverage, table in `runs/coverage.md` |
| `make netlist-smoke` | the smoke scenario on the synthesized netlist (`runs/netlist.md`) |
| `make netlist-runs` | every CI scenario that the netlist can check, on the synthesized netlist, with the exceptions of `tb/netlist/exceptions.tsv` (`runs/netlist.md`) |
| `make fourstate` | the netlist in Icarus from power-on, every control output known after reset |
| `make notices` | the full-length notice scenarios `relapse_worst` (24 rounds) and `long_resets_1ms` (`runs/notices.md`) |
| `make unit-budget COMMIT=c` | LUT4, flip-flop, EBR and multiplier counts of the allocator and scheduler of each slice at commit c (`runs/baseline_1_0.md`) |
| `make hold-demo` | shows that nextpnr reports a hold violation, which `make pnr` needs before it trusts a silent log (`runs/hold.md`) |
| `make release JOBS=15` | every result from a clean checkout: lint, unit suites, the top-level CI set, synthesis, four seeds, the bitstream of seed 1, coverage, the netlist smoke test, the four-state run, full-length rates, the full-length shaping runs (`make shaping-rates`), the grant unit out of context at 100 MHz and the hold demonstration, with a summary in `build/release/summary.md` (`make release-plan` lists the stages; `RELEASE_FLAGS=--keep-going` runs past a failed stage) |

The committed seed is 1. `build/` is scratch space and may be a link to a
cache folder.

## Layout

| Folder | Contents |
|---|---|
| `rtl/common` | package, SECDED, synchronizers, asynchronous FIFO, RAMs |
| `rtl/link` | descriptor link receive, record link transmit |
| `rtl/alloc` | enqueue, descriptor store and free list, grant pipeline and chase, scheduler, packers, record merge, time base, statistics, ECC scrub |
| `rtl/ctrl` | QSPI target, register bus, slice registers, error log |
| `rtl/top` | top level, clock tree and restart sequencer, lane gearing, port slice |
| `sim/ecp5` | the project's simulation models of the ECP5 clock, delay, gearing, block RAM and multiplier primitives |
| `tb` | unit testbenches, serial reference model, top-level testbench |
| `model` | Murphi models of the table hand-off and the grant pipeline |
| `flow` | synthesis, place and route, pin generator, crossing, constraint and planted-fault checks |
| `doc` | specification, interface, register map, pin plan, clock and reset plan, floorplan, design review |
| `runs` | figures and short records of the runs that decided something |
| `tests/cases` | test inputs written by the project (model counterexample traces) |

## Status

The main branch mends six defects found after release 1.1, each with a
testbench case that fails on 4bfdc0c and passes now (`runs/defects_1_1.md`):
backlogged LLIDs now share the channels by their weights, a board reset no
longer lets a record granted before it reach the MAC, the free lists give a
node every cycle, COMMIT_LEAD and WINDOW writes reach both ends of a channel's
window in the same cycle, LINK_STATUS drops the lock while a forwarded clock
is stopped, and the crossing table's held rows name their registers. A review
of the weighted rounds and the free-list look-ahead then showed four faults
(*Design review*, D1 to D4), which are fixed. A flipped round bit no longer
stops a port, unequal weights and two LLIDs at the reset weight no longer hold
a port below 40 M/s, and a lost store link is written back as a poison that
flushes the slice when a free list reaches it, instead of a link to node 0.

Six more rate defects are mended, each with cases written from the
specification apart from the fix (`runs/pair_rate.md`). A ring of two or three
LLIDs re-offers its slots while a backlog is seen. On a ring of one or two an
unshaped LLID with more than six queued fills its chase context past a full
cache, so a backlogged LLID beside a lightly loaded one is granted at about
its rate alone, and an offer that finds nothing cached ends its visit while
another LLID waits, with up to 16 queued on a ring of two and up to 4 on a
ring of three. LLIDs at weights 1 and 2 read their next visit's third
descriptor ahead, by keeping their slots while they wait, by keeping them at
the offer that spends their deficit, and by a fetch pass for the front of the
ring queue, so short visits no longer hold a port below 40 M/s. The chase
lookup counts a context allocated in its own cycle. Two reviews of these
changes showed faults (*Design review*, S1, S2 and T1 to T6). The shares that
an LLID with a short queue loses on a ring of two (S1, T4) and a rate loss
with 100-byte frames at weight 1 beside joiners (T5) are known issues, and the
others are fixed. The write-back code of the dequeue table is split by grant
count, and the grant unit now meets 100 MHz out of context on its stage's
seed (`runs/ooc_grant.md`).

The release sign-off ran on a clean clone of 5d0933c (`make release JOBS=12
RELEASE_FLAGS=--keep-going`, `runs/defects_1_1.md`, Sign-off of 5d0933c). All
four seeds meet every clock, and the grant unit meets 100 MHz out of context
on the stage's seed. Every stage passed but shaping-rates (LATE_RESTAMPS),
whose target release 1.1 already listed as missed. A row below that names
5d0933c gives that run's figure, and a row that names another commit or
record gives the figures of that run. A row that names no run gives release
1.1's figure, and its scenarios passed again in the tb stage of 5d0933c. Release 1.1 is commit e055ce6 (`runs/release_1_1.md`) and
release 1.0 is commit affe207 (`runs/release.md`).
Pins, clocks and PLL settings are those of release 1.0, and the floorplan adds
regions that keep each record FIFO's block RAM beside its transmit pins
(*Floorplan*).

### Met

| Item | Evidence |
|---|---|
| All four ports pass descriptors end to end through the real top level against the serial reference model | tb stage of 5d0933c: 53 passed, 0 failed, `joiners_w1_backlog` as its known miss (below), the shaping check active on every grant |
| 40 M/s per port with 16 and with 1,000 active LLIDs at minimum weight, one backlogged LLID, backlog drain without loss | rates stage of 5d0933c at full length: rate16, rate1000 and backlog1 deliver 40.00 M/s on every port, drain 40.37 M/s |
| Idle latency under 1 us | scenarios idle and shape_idle (an LLID with a full bucket): worst 400 ns |
| Link loss: queued descriptors returned as counted drops, relock under 50 us with no host action, other ports undisturbed | scenario errors: relock 13.69 us, drops reported by notices, port 1 untouched; a flush also drops the descriptors that arrive during its scan (`runs/notices.md`) |
| Lock on idle-only traffic at every lane skew below one UI | link unit suite, 61 passed: 14 bit phases with 16 lane skews in idle, full and mixed traffic, worst 250 blocks on idle traffic against the 500-block limit; `idle_alias` for every idle block (`runs/idle_lock.md`) |
| A side's forwarded clock stopped for 1 to 200 us any number of times: both ports flush with counted drops and relock with no host action, the other side undisturbed, and the time base back within one `rx_clk` cycle of the MAC after every restart | scenario clockstop, six stops of each side, time base error 0 forwarded-clock cycles after every restart against a bound of 2 (`runs/timebase.md`, design review row P6) |
| Records lost to a transmit or allocator reset are announced before the next record | scenarios resets and long_resets; `make notices` (1 ms resets) on the defect fixes, every notice resolved to its own descriptor (`runs/notices.md`) |
| ECC scrub of every SECDED word of every slice, corrected words rewritten only through each table's own writer | scrub unit suite 19 passed; scenario ecc: single-bit errors planted at 40 M/s in every table of every port, each corrected and logged, no descriptor lost, repeated or reordered |
| An uncorrectable word flushes only its own slice and blocks no LLID | scenarios ecc and shape_ecc: each double-bit error followed by one flush notice of its own slice, no drop or flush on the other ports |
| Per-LLID counters agree with the model, and a read during traffic returns a count its rule allows | every scenario reads the counters of its LLIDs at the end; scenario stats checks every racing read |
| Free count plus the queued descriptors equal 4,096 every cycle | descriptor assertion and node ownership check in `port_slice` in every scenario, shape_flush included with LLIDs parked |
| Both channels forced onto one LLID with each kind of third update in flight, at least 100 of each on every port | scenarios collide01, collide23, collide_flush01, collide_flush23, collide_scrub and, for shaped LLIDs with parks, releases and profile writes, collide_shape (21,294 and 20,757 dual grants on ports 0 and 1); every outcome channel 0 first |
| A weight write meeting an offer of its LLID has a defined outcome | the weight table forwards the write (grant unit `weight`, 969 collisions; collide01 and collide23 check every offer that reads a weight in its write cycle) |
| A rotation, a join or a release that meets a full ring tail waits, and no LLID is lost from the ring or offered twice | scenario join_bursts in the clean-clone CI of e2454bb: 52 to 54 cycles a port in which two entries want the last place of the tail's stage, model clean, 9,216 of 9,216 delivered. The tail's room test made one place too generous is stopped by the queue's assertion at 24.6 us, and with assertions off it leaves 7,108 of 9,216 descriptors undelivered and records for LLIDs with nothing waiting (`runs/ring_tail.md`) |
| Forwarded clocks at plus and minus 100 ppm | scenario drift (time base within 1 quantum); time base unit test over 10 ms |
| Every drop and flush notice resolves to exactly one descriptor, at any spacing of losses | scenario relapse_worst loses port 0's lock again 0 to 500 ns after each flush notice (24 rounds up to 2.3 us in `make notices`), no drop notice and the oldest flush notice 12 descriptors (254 ns) back; on release 1.0 it failed with 27 ambiguous notices up to 578 descriptors old; scenario relapse, no drop notice, smallest margin 940 quanta (`runs/notices.md`, design review row P5) |
| Receive lanes sampled with the device's fixed delay for a centred clock | DELAYG in ECLK_CENTERED mode ahead of each of the 16 IDDRX2F, packed by nextpnr as 11 taps (`doc/interface.rst`, Descriptor links) |
| The receive aligner keeps a third of its clock out of context | `link_rx` at 220.46, 220.99 and 232.23 MHz against 200 MHz on three seeds, the hunt deciding from registered flags; `rx_clk_l` 166.61 to 183.65 MHz and `rx_clk_r` 188.82 to 196.12 MHz against 150 on four seeds of da2376e (`runs/rx_align.md`, `runs/pnr_defects.md`, design review row P7) |
| The DELAYG model refuses every setting but the one the design uses | `tb/unit/top/delayg_tb.sv` shows the model stopping on a numeric `DEL_VALUE` and on another mode, and passing the design's setting (top unit suite, 159 passed) |
| The allocator and scheduler of release 1.0 counted for the field upgrade's budget | `make unit-budget COMMIT=affe207`: 8,904 to 8,933 LUT4, 3,729 flip-flops, 15 EBR and 1 MULT18X18D a slice, from a hierarchical synthesis (`runs/baseline_1_0.md`) |
| Each clock domain reset alone in mid-traffic, with an access in the first cycle after it | scenario resets (seven domains) and the unit suites |
| Every record reaches the MAC at least its 1 us commit lead before its start | reference model check in every scenario, smallest margin 498 quanta (clockstop, a record held to the worst wait after the last stop) |
| Every model counterexample replayed against the RTL | replay unit suite: 85 passed |
| Protocol models of the hand-off, the grant pipeline and the shaping's parked outcome with the parking rule of the RTL | `make model` on the tree of e055ce6 with 4 threads: handoff 3,177,794 states, grant_pipe 1,168,954, grant_park 998,044, each within its 300 s limit (178 s for grant_park), and five new planted model faults caught (`runs/model.md`); with the weighted rounds (3892f23, 4 threads) grant_pipe 1,541,906 states in 159 s and grant_park 1,219,760 in 186 s, handoff unchanged; with the last LLID of a round offered in every cycle, the run grant_last 303,498 states in 44 s (`runs/model.md`) |
| Every routed clock crossing listed, synchronized and bounded | `flow/cdc_check.py` on seeds 1 to 4 of 5d0933c: 26 crossings, 2,973 arcs, 0 failures; a row may name the RTL line of its target flops, which holds when synthesis renames them |
| No hold violation on the full device, with the check shown to work | `make hold-demo` makes nextpnr report a violation; seeds 1 to 4 of 5d0933c report none (`runs/hold.md`) |
| Both PLLs reach their side's edge clocks, forwarded clocks reach theirs, every pin with its I/O standard | `flow/pins/check_clocks.py`, `flow/check_constraints.py`, `doc/pin_plan.rst` |
| Testbench covers 90 % of the RTL lines | coverage stage of 5d0933c: 3,861 of 3,976 lines (97.1 %) over the 54 CI scenarios, every missed block with a reason (`runs/coverage.md`) |
| No unknown control output after reset in Icarus | fourstate stage of 5d0933c: 0 unknown samples over 40 us of the netlist |
| Smoke test and the CI scenarios that the netlist can check pass on the synthesized netlist | netlist-runs stage of 5d0933c: smoke, stalls, errors, drift, rate16, rate1000, backlog1, rate2, rate2_64, drain, fill25, idle and clockstop pass with the RTL's counts, stats fails only in the 106 racing reads its exception allows, and 40 are left out (`runs/defects_1_1.md`) |
| Allocator and scheduler LUT4 within a tenth of release 1.0 | `flow/unit_budget.sh 7f29c05` (the RTL of e055ce6): 7,566 LUT4 in the largest slice against 8,933 (limit 9,826), 10,410 sites against 11,041 counting CCU2C twice and TRELLIS_DPR16X4 six times (`runs/release_1_1.md`, `runs/baseline_1_0.md`); flip-flops and carry cells grow by more than a tenth (Known issues); not rerun on 7368572 |
| Shaping state in spare block RAM | 208 of 208 DP16KD, 3 more a slice than release 1.0 (bucket words and calendar links), and 16 MULT18X18D |
| Every grant within its bucket's bound | the model's bucket checks every grant of every scenario: never more than the rate times the interval plus the burst plus one frame |
| 1,000 shaped LLIDs a port at 40 M/s without a drop | shaping-rates stage of 5d0933c, shape_mix at full length: 324,796 of 324,796 delivered, 39.97 to 40.00 M/s on every port |
| One shaped LLID alone on the ring parks and returns, on the ring or in the calendar at most once | shape_alone at full length (5d0933c), 83,998 of 83,998 delivered, with the check every cycle |
| Slowest and fastest rates within 1 %, and a full bucket after an idle longer than the stamp's range | reference model serial rate runs in the shaping-rates stage, 122 passed: the slowest rate (R 1, 47.7 kb/s) over 120 full-size frames with a worst window of 0.0000 %, the fastest (R 1,048,576) over 200,000 frames with 0.6676 % over 100 frames, and 0 quanta over the bound; shape_slow and shape_fast at full length |
| Single-bit errors in bucket and calendar words at 40 M/s, double-bit errors flush only their slice, profile and index writes meeting offers and parked LLIDs | scenarios shape_ecc and collide_shape, each outcome as *Interface* states |
| Link loss, allocator reset and a stopped clock with LLIDs parked | scenario shape_flush: calendar empty, parked bits clear, counted drops |
| Backlogged LLIDs share the granted quanta by their weights | top-level `weights`: weights 1:8, 1:2:4:8, 10:40 and 40:10 within 0.004 of their shares over 70 us; grant unit `shares-18`, `shares-1248`, `shares-1040` (`runs/defects_1_1.md`) |
| Backlogged LLIDs with unequal weights keep 40 M/s with 64-byte frames | grant unit `pair` at 16 LLIDs 1,023/1, 16/2 and 2/2, 8 LLIDs 8/1, 4 LLIDs 64/2 and 2 LLIDs 1,023/1 in the unit stage of 5d0933c: 45.91 to 51.93 M/s granted (`runs/defects_1_1.md`) |
| Two backlogged LLIDs at the reset weight keep 40 M/s with a level queue | top-level `rate2` (40 to 100 bytes) and `rate2_64` (64 bytes) in the tb stage of 5d0933c: 39.98 to 40.02 M/s delivered over 120 us, the waiting descriptors moving by -1 to +3 against a bound of 82; on d141357 they delivered 37.49 to 39.26 M/s with growth of 90 to 302. Grant unit `pair-2-2-2`, `pair-2-1-1`, `pair-2-4-4` and `pair-3-2-2` at 57.20 to 64.22 M/s (*Design review*, D4; `runs/pair_rate.md`) |
| A backlog beside a lightly loaded LLID falls at 40 M/s, at any share of the arrivals and any weights | tb stage of 5d0933c, 1,500 descriptors of one LLID queued while the port is disabled, then 40 M/s drawn at random between it and a second LLID, the backlog to fall by at least 100 over 80 us: `backlog2_64` and `backlog2_80` (half and half) 50.34 to 52.04 M/s granted and falls of 813 to 962; `backlog_share` (a fifth for the light LLID) 46.58 to 46.75 M/s and 524 to 537; `backlog_share_w1` (the backlogged LLID at weight 1) 43.26 to 44.56 M/s and 262 to 366; `backlog_share_1023_1` (weights 1,023 and 1, half and half) 42.91 to 43.61 M/s and 233 to 288. On d7edc0b the last three grew by 17 to 323. Grant unit `catchup-64-share20`, `catchup-64-share20-w1` and `catchup-64-1023-1` fall by 491, 296 and 230 (`runs/pair_rate.md`) |
| Backlogged LLIDs at weights 1 and 2 carry 40 M/s | tb stage of 5d0933c: `backlog4_120`, `backlog5_120` and `backlog4_110` (four or five LLIDs at the reset weight) 43.88 to 46.67 M/s granted and the backlog falling by 310 to 535 over 80 us (37.45 to 39.15 M/s and growth of 68 to 204 on d7edc0b); `level4_110_130` 40.00 to 40.01 M/s delivered over 800 us, the waiting count moving by -4 to +2 against a bound of 94 (growth of 1,635 to 1,736 on d7edc0b); `weight1_4`, `weight1_8` and `weight1_16` 39.38 to 40.08 M/s, the waiting count moving by -9 to +74 against bounds of 90, 110 and 166. Grant unit `pair-4-1-1` to `pair-16-1-1` and `pair-16-1-1-mixed` 41.46 to 43.15 M/s, `pair-4-2-2-120`, `pair-5-2-2-120` and `pair-4-2-2-110` 43.40 to 45.97 M/s (`runs/pair_rate.md`) |
| The grant unit with its chase and shaping meets 100 MHz out of context | ooc-grant stage of 5d0933c: 103.53 MHz on seed 1, the stage's seed (97.55 MHz on 7368572); seeds 2 and 3 miss (below, `runs/ooc_grant.md`) |
| No LLID leaves the offer slots holding more than its cache, and in the grant suite the rounds restart only after an upset | the grant unit bench checks every rotation of every case (0 above the cache in the unit stage of 5d0933c); `pair-joiners-32-1-1`, `shape-rounds`, `shape-rounds-5`, `pair-4-1-1-joiners-rounds` and three `pair-joiners` cases on rings of two and three fail on any restart without an upset (*Design review*, S2, T1). A sweep with 120-byte frames still restarts (below) |
| A lost store link never hands out a queued node | top-level `scrub_link` in the tb stage of 5d0933c: two bits of a free node's link flipped 32 deep on a threaded free list, the scrub's poison flushes the slice when the list reaches it, 0 reuses and the model clean; on d141357 the list handed out node 0 while queued. Enqueue unit `poison`, which also catches a planted zero-link write-back (*Design review*, D3; `runs/defects_1_1.md`, The link poison) |
| A flipped round bit in a ring entry does not stop the port | grant unit `ringflip` on seeds 1 to 3: the first grant 27 to 30 cycles after the upset, against a bound of 37 (*Design review*, D1) |
| Enqueue takes a node in every cycle with every node recycled | top-level `node_rate`: 42.85 M/s queued against 42.85 sent, at most 1 FIFO entry, oldest pool-full notice 12 descriptors; store unit bench 1.000 nodes a cycle (`runs/defects_1_1.md`) |
| CI within twenty minutes | clean-clone CI of e2454bb (the RTL of 5d0933c) passed all seven stages in 803 s (`bash .ci/run`, empty HOME): lint, constraints, unit suites 11 of 11, the top-level CI set 54 passed with `joiners_w1_backlog` as its known miss (799 s, join_bursts among them), synthesis and the planted faults side by side; fd43d89, before join_bursts, in 590 s |
| Planted faults caught, including faults in the shaping and calendar logic | clean-clone CI of e2454bb: 16 active rows caught, 0 missed; F016 and F018 sit in the calendar and only the top-level testbench checks them (`flow/faults/faults.tsv`) |

## Known issues

| Issue | Reason or state |
|---|---|
| Stages of the 5d0933c sign-off that failed | shaping-rates on LATE_RESTAMPS (below), a target that release 1.1 already missed. Every other stage passed (`runs/defects_1_1.md`, Sign-off of 5d0933c). |
| No scenario brings a release to a full ring tail | join_bursts fills the tail's stage with rotations and joins only, since none of its LLIDs is shaped, and no other CI scenario filled the stage in a probe run on 97f520b. The rule that holds a release back there is therefore not exercised (`runs/ring_tail.md`). |
| A corrupted ring entry changes one LLID's round | The scheduler ring has no check bits. An upset round bit makes the round counts disagree with the entries until a whole turn of the ring passes without a current-round offer, when the rounds restart and the LLID is served a round early or late (`ringflip`, 27 to 30 cycles without a grant). An upset LLID field loses that LLID until its next JOIN, as before the rounds. |
| An LLID that joins while others wait for the next round waits for that round | A JOIN, REJOIN or RELEASE takes the next round when an LLID already waits for it, so its first grant can wait up to one round. If every waiting LLID drains or parks in the few cycles before the last LLID of the round spends, a JOIN can take the current round and leave that LLID waiting, holding one descriptor in its chase context until its next offer. |
| The MAC cannot learn the channel-time offset after a reset | After a board reset or an allocator reset the time base starts again from zero at an instant the MAC cannot see, and no register or block carries it (*Interface*, Descriptor links). |
| A PLL that loses lock can cut a record block | The lanes' gearing is then held in reset, and the cut block reaches the MAC completed with zeros, whose CRC-8 still passes for about one cut block in 256. No scenario unlocks a PLL, so this path is checked only by its connections. |
| A stale coverage reason | The `free_list` row of `flow/coverage_reasons.tsv` matches no line of the file, before and after the free-list change. |
| Crossing rows name flops as synthesis names them | The held and reset rows of `flow/crossings.tsv` match their target registers by the names that synthesis gives the flops, and some flops carry a nearby net's name. A renamed flop shows as an unlisted crossing, which fails the check, as on de26cfe. The QSPI answer row also names the RTL line of its register, which holds when the flop is renamed; the other rows do not yet. |
| Free-list reads yield to the chase | The lists read port B only when the chase does not, so one node a cycle holds only while port B is free, which was not measured at the top level with grants running. While the lists read every cycle, the scrub's store reads take their forced slot every 32 cycles. |
| An LLID with a short queue gets less than its weighted share on a ring of two | On a ring of one to three LLIDs an offer that finds nothing cached ends the visit while another LLID waits, with up to 16 queued on a ring of two and up to 4 on a ring of three, which is what lets a backlog beside a lightly loaded LLID fall. An LLID whose own arrivals keep its queue that short looks the same, and beside a backlogged LLID at weight 1 it gets 0.894 of its rate alone at weight 1,023 held to 4 waiting (`shares-window2`) and 0.714 held to 8 on a ring of two (`shares-window8-2`), which was 1.002 on d7edc0b. Both run as known misses (*Design review*, S1 and T4; *Specification*, Scheduler). Held to 8 on a ring of three the share holds (`shares-window8-3`), and LLIDs with longer queues share by their weights. On a ring of three, a backlog at weight 1 beside two LLIDs at weight 1,023 that take a quarter of the arrivals each grows instead of falling, and the two hold at most 7 to 10 queued (`backlog3_1023_1`, 37.71 to 38.31 M/s granted and growth of 134 to 181 over 80 us on seeds 1 to 3, a known miss). |
| Sixteen LLIDs at the minimum weight hold a standing queue | With 40 M/s of 40- to 100-byte frames drawn at random over 16 LLIDs at weight 1, the port keeps 40 M/s and its queue level, but the grant unit case `walk-16-1` sees up to 442 descriptors waiting over 300,000 cycles against its bound of 136 in the unit stage of 5d0933c (293 on 7368572, 239 on 526ae78). The case runs as a known miss, and the top-level `weight1_16` stays within its bound of 166. The top-level `standing16_w1` follows the waiting count on every cycle of an 800 us window and sees at most 202 to 346 on seeds 1 to 3, against the 265 that this traffic held before the reads ahead at weight 2 and the kept spend, so it runs as a known miss. |
| Reads ahead at weights 1 and 2 rest on an argument | Requests that read ahead hold at most three of the four chase contexts, a queued LLID of the current round is fetched at most two pops before its slot, and a spend keeps its slot with reads ahead only while no LLID of the current round is queued, so a context read ahead is taken before a whole turn of the ring. No directed test fills three contexts with reads ahead while an LLID of the current round needs the fourth, nor fetches at weight 2. When a channel is closed right after a fetch, a spent LLID can keep its slot holding more than its cache, and if all three slots end up so, only the round restart frees them. A fetch pass can delay a merge slot, and a restamp borrowing it, by up to four cycles. |
| Four LLIDs at weight 1 beside short-lived LLIDs work off a backlog slowly | `joiners_w1_backlog` in the tb stage of 5d0933c grants 40.21 to 40.65 M/s and the backlog falls by 18 to 52 over 80 us, more than 40 M/s and falling, but short of the fall of 100 that the scenario asks, so it runs as a known miss (39.52 to 40.08 M/s and -37 to +6 on d7edc0b). `joiners_w1_level` stays within its bound (growth of 45 to 88 against 122 over 800 us) while delivering 39.89 to 39.94 M/s. Each short-lived LLID takes about three offers for its two frames, one of them its JOIN's offer into the next round (`runs/pair_rate.md`). With eight such LLIDs (`joiners_w1_64_8_backlog`) the port grants 39.95 to 41.00 M/s and the backlog moves from a growth of 4 to a fall of 81, also a known miss. |
| Rounds restart beside joiners with 120-byte frames | A grant unit sweep over rings of two to four with joiners, weights 1 and 2, frames of 64 and 120 bytes and seeds 1 to 8 restarts the rounds without an upset in 8 of 144 runs on the RTL of 5d0933c, all with 120-byte frames, against none on d7edc0b. Taking the reads ahead at weight 2 out again stopped the restarts in a variant. Each restart costs about (ring count + 3) x 5 / 3 cycles and moves an LLID one round (*Design review*, T1). |
| Weight 1 with 100-byte frames beside joiners | Six and eight LLIDs at weight 1 with 100-byte frames beside short-lived LLIDs get 38.70 to 39.58 M/s in the grant unit on seeds 1, 2, 3 and 15, against 39.36 to 40.39 on d7edc0b. No target names this mix (*Design review*, T5). At the top level six and eight such LLIDs deliver 39.12 to 39.77 M/s while the waiting count grows by 187 to 704 over 800 us, against bounds of 132 and 142 (`joiners_w1_100_6_level`, `joiners_w1_100_8_level`), and with a backlog they are granted 38.84 to 40.05 M/s while the backlog moves from a growth of 94 to a fall of 5 (`joiners_w1_100_6_backlog`, `joiners_w1_100_8_backlog`), on seeds 1 to 3. All four run as known misses. |
| The scrub moves more grants | With the last LLID of a round offered in every cycle the chase has no slack, and the scrub unit case `same` moves 637 of 157,819 grants, the latest by 8 cycles, against 36 by 5 before. The case passes at 1 in 200 by 16 cycles, and release 1.1's bound of 1 in 1,000 by 8 stays in as the known miss `same_strict`. |
| `alloc_clk` margin | On 5d0933c the committed seed 1 meets `alloc_clk` with 0.69 ns left (79.10 MHz), seeds 2 and 4 with 0.87 and 0.30 ns (80.22 and 76.71 MHz), and seed 3 with 0.02 ns (75.11 MHz, port 0's S3 entry). With the old SECDED overall parity, seeds 1 and 4 missed at 72.85 and 74.35 MHz, port 3 on a path from its slice reset copy, placed 50 columns from the enqueue logic it feeds (`runs/pair_rate.md`). On release 1.1 seeds 2 and 4 missed by 0.72 and 0.39 ns (`runs/release_1_1.md`). |
| `rx_clk_l` on seed 2 of release 1.1 | The descriptor FIFO converts the read pointer it receives from gray code in a chain of five LUTs, because ABC maps every path against the one delay target that suits `alloc_clk`. Seed 2 placed the chain in two columns 10 apart and reached 138.12 MHz of 150. The other seeds reach 178.76 to 187.37 MHz. Not changed. |
| The grant unit meets 100 MHz out of context only on its stage's seed | The ooc-grant stage of 5d0933c reaches 103.53 MHz on seed 1, against 97.55 MHz on 7368572, after the dequeue table's write-back code was split by grant count and the SECDED overall parity formed from the data alone. Seeds 2 and 3 reach 94.09 and 87.63 MHz, on S2's grant into the cache take and on the S1 sum behind the entry map, each with most of its delay in routes (`runs/ooc_grant.md`). Release 1.0's grant unit met it (106.42 MHz on bc40855, `runs/ooc.md`). |
| Late restamps beside a backlogged LLID alone on its ring | Full-length shape_parked carries 40 M/s on every port but fails its check of LATE_RESTAMPS (4 on ports 0 and 1, on release 1.1, on 07eabff, on 7368572 and on 5d0933c): the lone LLID is offered in every cycle, the restamp sweep finds no free S0 cycle, and the four parked slow LLIDs are released with a refill clamped at 768 ticks, which under-credits them (*Specification*, Restamp sweep). Three attempts: restamp offers forced once 64 are owed kept the sweep's bound but cut the lone LLID from 41.61 to 37.36 M/s (`runs/shaping_rtl.md`, Forcing a late restamp sweep); a restamp outside the pass needs a second port of the weight and profile tables and about 250 LUT4 and 40 TRELLIS_DPR16X4 a slice, and was not built (same record); a visit mark per LLID, on the branch `restamp` at e867313 and not merged, passes shape_parked at full length with LATE_RESTAMPS 0, but a lone backlogged LLID then carries less than 40 M/s once more than about 260 shaped LLIDs sit below their burst (38.28 M/s with 924), and the grant unit grows by 235 LUT4 and 32 TRELLIS_DPR16X4 a slice to 87.80 MHz out of context on seed 1. |
| Rate error of 1.0056 % over 100 frames at 25 Gb/s | With 190-quanta frames at R 524,288 the reference model's worst 100-frame window is 1.0056 % off the rate, and 0.2977 % over 250 frames. The *Specification* bounds the error by `D / (N x q)`, 2.2 % here, and claims 1 % only for frames of 448 quanta or more. The slowest and fastest rates meet 1 %. |
| Flip-flops and carry cells of the allocator and scheduler grow by more than a tenth | Against release 1.0, the largest slice's allocator and scheduler hold 4,217 flip-flops instead of 3,729 (+13.1 %) and 690 CCU2C instead of 622 (+10.9 %), and 244 TRELLIS_DPR16X4 instead of 144, while LUT4 fell from 8,933 to 7,566 and sites from 11,041 to 10,410. Most of the flip-flops are the grant pipeline's shaping stage registers (1,514 to 2,545 a slice) (`runs/release_1_1.md`). |
| The shaped model run assumes a release waits for the parked LLID's reads | The grant_park run releases a parked LLID only after its chase reads have landed, which keeps it inside its 300 s limit, and it checks only the read part of the context bound, not the merge request and merge slot that follow. The RTL's shortest time from a park to its release was not checked against this (`runs/model.md`). |
| Out-of-context targets a third above the clock are not met by the slice | Before the field upgrade, the grant unit with its chase reached 105.71 MHz and the store 103.38 MHz, but one slice reaches 85.76 MHz of 100 at best, after three steps on the store side (`runs/ooc.md`, Attempts). At 0e95003 it is limited by the free list's register stage into `port_b_node` (11.66 ns), which 2136462 removed. After that the worst slice path lies outside the store and the chase, from an ECC report through enqueue's kill into the shadow fresh map (12.34 ns) or in a packer's carry chains (12.28 ns), logic these steps did not change. The slice was not timed out of context on release 1.1, nor after the shadow claim of 80374fe took the ECC report off the fresh map's address. |
| ECC scrub can delay traffic by a cycle | A store read takes port B after an idle cycle, chosen from registers to keep the port B address path short, so a chase read arriving in that cycle waits one cycle (72 of 157,819 grants moved on the RTL of release 1.1, against 75 in an earlier run, none by more than 5 cycles, scrub unit test `same`). After waiting for a free slot (16 cycles for an offer, 64 for an enqueue read, 32 for a store read) a slot is forced, which delays one offer, one chase read or up to four enqueue cycles. A backlogged LLID alone on the ring keeps 99.6 % of its rate (scrub unit test `alone`). A store write-back that finds no quiet cycle for 64 cycles is dropped and left to the next pass. |
| A lost store word found by a chase read is reported again by the scrub | The read flushes the slice at once, and the word stays in the RAM until the scrub poisons it, which raises `alarm_ecc` once more without a flush (*Specification*, Uncorrectable words). |
| Limits of the link poison | A good store link with both spare bits upset is reported as uncorrectable by the chase or a free list and flushes the slice, and the poison with one spare bit upset does the same when the chase reads it at a reused tail. A spare bit upset on a good word is found and cleared only by the scrub. A queued tail whose unused link is lost still has its descriptor zeroed by the scrub, which cannot tell a tail from other nodes. The calendar's scrub still writes a lost link back as a valid zero word, which is never walked because the same report flushes the slice and clears the calendar (*Specification*, Uncorrectable words). |
| The kept slot, the re-offers, the visit end and the reads ahead are checked by the grant bench only | The Murphi models fix the look-ahead at three and hold two LLIDs, so they carry neither the read limits, nor the hold past four on short rings, nor a ring that grows past the offer slots, nor the short-ring re-offers, the visit end, the fetch pass, the waiting keep or the kept spend, and they were not run on these changes. The grant unit bench checks that no LLID rotates out of the slots holding more than its cache (`pair-joiners-unkept` shows the check failing) and, in its `-rounds` cases, that the rounds restart only after an upset. For a stale re-offer the only backstop is the round restart. |
| collide_scrub realigns its channels | LLIDs that read ahead grant each channel as it opens, so two channels that have drifted apart rarely grant one LLID in one cycle. The scenario now realigns the channels of a port short of its bin every 50 us, as collide01 does, to reach its 100 dual grants with a scrub in flight (1,116 on port 2, `runs/pair_rate.md`). |
| Bounds of the new scenarios | rate2 and rate2_64 allow the waiting descriptors to grow by 82 over their window, a sum of buffer depths that was raised from 66 once, after a run at weight 32 showed the term for one visit of each LLID missing, and the bound holds only at the reset weight. scrub_link needs node 0 on a free list to place its upset, and fails as unplaceable otherwise. It raises Verilator's error limit in the cycle before a reuse, so that a fault reaches its summary. |
| Missing ports in the unit benches are warnings | The unit benches build with `-Wno-fatal`, so a port added to a unit and not connected in a bench only warns. The scrub bench ran the grant pipeline without the new shadow claim until its cases failed and the port was connected. |
| ECC events of one slice in one cycle give one log entry | The slice counters count every word. The slice queues four ECC events for the log. |
| The grant-pipeline model has no merge slots or read limits | On two threads the model already needs 304 s of its 300 s limit, so neither was added. With the weighted rounds, grant_pipe and grant_park pass only on four threads. The model run record says what the model does not check, and the replay of its traces against the RTL runs merge slots under its checks. |
| Hold of the gearing transfers bounded by routed delay only | nextpnr has no timing arcs on the IOLOGIC cells. The summary checks that each SCLK is divided from the gearing cell's own ECLK and that each fabric transfer has more routed delay than clock skew, but the IOLOGIC setup and hold times are not modelled (`runs/hold.md`). On 5d0933c the shortest transfer has 0.13 ns of route beyond the skew, on seed 3, on 7368572 it had 0.36 ns, and on release 1.1 it had 0.13 ns, on seed 1. |
| nextpnr 0.11.1 mirrors the delay between related clocks | `make hold-demo` shows a false hold violation on a late launch clock and none on a late capture clock. The design has no related clocks, and the timing summary fails a route that has any. |
| Netlist runs leave out some checks | The free-plus-queued and dual-grant probes do not survive synthesis, and the collide, relapse, pool_full and ecc scenarios and the nine shaping scenarios reach into the slices, so a netlist run leaves them out. The resets and long_resets scenarios cannot force resets inside the netlist, relapse_worst is not built on the netlist bench and was not tried there, and stats fails on the netlist only in its racing reads, which need probes that synthesis removes. clockstop skips its held records on the netlist. scrub_link walks the free lists and follows the store inside the slice, and weights, node_rate, board_reset and link_status_stop reach into the slices or were not tried on the netlist. The backlog2, backlog_share, backlog4, backlog5 and joiners_w1_backlog scenarios count grants at the statistics unit's inputs, and the three weight1 scenarios, level4_110_130 and joiners_w1_level were not tried on the netlist. The netlist-runs stage of 5d0933c therefore ran 14 scenarios and left out 40. join_bursts, added later, is left out too, because it counts the meetings at the ring tail inside the slices. The four-state run covers reset with idle links only. |
| Full-length runs of most scenarios not made | The release ran the four 40 M/s scenarios (`make rates`) and the five shaping scenarios (`make shaping-rates`) at full length; the other scenarios ran at CI length only. |
| Interface budgets rest on assumed figures | Receive keeps 0.263 ns a side and transmit 0.223 ns a side, QSPI 7.0 ns of setup to the device and 2.0 ns to the host (`doc/interface.rst`, Electrical and timing budgets). The MAC, board and host figures are assumed, the device's centred receive window is published for 800 Mb/s and assumed at 600 Mb/s, the transmit edge clock's skew between the clock bank and the lane bank (0.100 ns) has neither a published nor a tool figure, and the `ref_clk` jitter limit is not entered. The receive sampling point is not measured. |
| The DELAYG model is a pass-through | `sim/ecp5/DELAYG.v` has no delay, like the clock models, and accepts only ECLK_CENTERED with `DEL_VALUE` "DELAY0" (its refusals are tested in the top unit suite). Synthesis writes a numeric default `DEL_VALUE` of 0 that nextpnr would pack as 0 taps, which is why the RTL gives the string form. |
| collide01 and collide23 are not rate scenarios | They offer 820 M quanta/s against the 781 M quanta/s that two channels grant, to force dual grants, and deliver about 37.5 M/s a port by design. They stay in the CI set for their collision checks, and `make rates` runs the four scenarios that offer 40 M/s within the channels' capacity (`runs/rates.md`). |
| DRAIN messages are ignored during a flush | The model (decision 3) keeps taking them. The outcome is the same because the pool reset frees every node. |
| Resources above the estimates | 5d0933c packs 72,377 TRELLIS_COMB (86.5 %) and release 1.1 packed 69,089 (82.6 %) against the 49,000 LUTs of the estimate, with 208 of 208 EBR (statistics 14 per slice, dequeue table 6 with the cached nodes, record FIFO 2, enqueue tables 4, link column 5, shaping 3) against the plan's estimate of about 146. Release 1.0 used 74,400 LUT-equivalents (89.0 %) and 196 EBR. The estimates are not targets. |
| A flush drops the descriptors that arrive during its scan | So that every notice resolves to one descriptor, enqueue drops every FIFO entry it reads during a flush without a drop notice, and the flush notice names the number that follows. A loss of lock therefore costs more descriptors than on release 1.0 (`errors` drops 378 instead of 220, port 0 of `relapse` 1,674 instead of 1,378; `runs/notices.md`). |
| The time base restore assumes whole restart stops | Each restart restores 72 forwarded-clock cycles, or 71 when `rx_clk` stopped high. A forwarded clock that stops or returns with a runt pulse can move the time base by one forwarded-clock cycle, which the specification allows. STOP edges within 24 ps of a clock edge and a clock that stops inside the 240 ns of a restart are not exercised (`runs/timebase.md`). |
| A single backlogged LLID has less grant margin | Because a returned descriptor is taken a cycle later, the grant unit test grants one backlogged LLID 41.62 M/s (48.1 on release 1.0), 16 LLIDs 51.77 M/s and 64 LLIDs 43.91 M/s (`runs/pnr_store_margin.md`). The full-length rate runs still deliver 40.00 M/s on every port (`make rates` on 4626c3b, `runs/rates.md`), with the backlog1 latency 44 ns longer. |
